set block [ord::get_db_block]
set root_net [[$block findBTerm clk_core] getNet]
set_dont_touch [get_nets $::top_divider_nets]

# SRAM CLOCK PINS
# Each SRAM's clock buffers join the leaf net of its wrapper's falling-edge input registers.
set wrapper_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set dot [string last . $name]
  if {$dot < 0} {
    continue
  }
  set wrapper [string range $name 0 [expr {$dot - 1}]]
  if {[dict exists $wrapper_nets $wrapper]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    dict set wrapper_nets $wrapper [$clock_pin getNet]
  }
}
set sram_buffers {}
foreach {input iterm} $::top_sram_pins {
  set name [[$iterm getInst] getName]
  set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
  if {![dict exists $wrapper_nets $wrapper]} {
    utl::error FLW 959 "no clocked register in $wrapper for $name"
  }
  $input connect [dict get $wrapper_nets $wrapper]
  lappend sram_buffers [$input getInst] $iterm
}
utl::info FLW 960 "[expr {[llength $sram_buffers] / 2}] SRAM clock buffers joined to their wrappers' leaf nets"

# DIVIDED CLOCK BRANCHES
# With two branch buffers on clk_half's mux output, the tree builder left the falling-edge
# branch's input without a driver, so its 1,043 FIFO SRAM input registers had no clock. Every
# branch buffer below a mux whose input has lost its driver is joined to the mux output again.
foreach mux_name $::env(FDT_CLOCK_MUXES) {
  regsub -all {[^A-Za-z0-9]} $mux_name _ label
  set mux_net [[[$block findInst $mux_name] findITerm Y] getNet]
  foreach inst [$block getInsts] {
    if {![regexp "^${label}_(free|fall)\[0-9\]*\$" [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    if {[$input getNet] ne "NULL" && [[$input getNet] getFirstOutput] ne "NULL"} {
      continue
    }
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $mux_net
    utl::warn FLW 989 "[$inst getName] had lost its driver and is joined to the output of $mux_name"
  }
}

source [file join [file dirname [info script]] clock_taps.tcl]

# The constraints are read against the built tree for the taps below.
set ::clock_tree_built 1
source $::env(FDT_SDC)
set_propagated_clock [all_clocks]


proc top_gate_of {inst} {
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set output [[$iterm getNet] getFirstOutput]
    if {$output eq "NULL"} {
      return ""
    }
    set driver [$output getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![regexp {^BUFx} $master]} {
      return ""
    }
    set iterm [$driver findITerm A]
  }
  return ""
}

# The split-tap branch buffer above a clock net, through buffers and clock gates, remembered for
# every net on the way
set ::top_net_branches {}
proc top_branch_of {net} {
  set path {}
  set branch ""
  while {$net ne "NULL"} {
    if {[dict exists $::top_net_branches $net]} {
      set branch [dict get $::top_net_branches $net]
      break
    }
    lappend path $net
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      break
    }
    set driver [$output getInst]
    if {[regexp {^(clock_(gates|free|fall)_[0-7]|u_(half|qtr)_div_u_clk_mux_u_ao_(free|fall))} [$driver getName]]} {
      set branch $driver
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^BUFx} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  foreach step $path {
    dict set ::top_net_branches $step $branch
  }
  return $branch
}

proc top_divider_of {mux} {
  set net [[$mux findITerm B1] getNet]
  while {1} {
    set divider [top_driver $net]
    if {[string match SDFH* [[$divider getMaster] getName]]} {
      return $divider
    }
    set net [[$divider findITerm A] getNet]
  }
}

proc top_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# SINKS AND GROUPS
# The own clock check judges the late arrival of each sink's active edge at SS, a falling-edge
# register at its falling edge less half a period, so the delays below are sized against the
# same figure. Read from the timing graph after one parasitic estimate, every register takes
# seconds, where the path iterators of the sign-off package took minutes.
# Each register belongs to its clock gate, else to the split-tap or mux branch above it, else to
# its clock alone.
set dividers {}
foreach mux_name $::env(FDT_CLOCK_MUXES) {
  lappend dividers [top_divider_of [$block findInst $mux_name]]
}
set ::top_sinks {}
set ::top_group_clock {}
set ::top_group_pin {}
foreach pin [get_pins [all_registers -clock_pins]] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [[$inst getMaster] getName]
  set clock_pin [$inst findITerm CLK]
  if {[string match ICG* $master] || $clock_pin eq "NULL" || $inst in $dividers} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set clock [get_property [lindex $clocks 0] name]
  set shift [expr {[regexp {^(DFFL|SDFL)} $master] ? [get_property [lindex $clocks 0] period] / 2.0 : -1}]
  set gate [top_gate_of $inst]
  if {$gate ne ""} {
    set group [$gate getName]
    dict set ::top_group_pin $group [$gate findITerm CLK]
  } else {
    set branch [top_branch_of [$clock_pin getNet]]
    if {$branch ne ""} {
      set group [$branch getName]
      dict set ::top_group_pin $group [$branch findITerm A]
    } else {
      set group $clock
    }
  }
  dict set ::top_group_clock $group $clock
  lappend ::top_sinks $pin $group $shift
}
set ::top_sram_sinks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fakeregfile_128x64 fakeram7_256x256}} {
    foreach name {clk rclk wclk} {
      if {[$inst findITerm $name] ne "NULL"} {
        lappend ::top_sram_sinks [get_pins [$inst getName]/$name]
      }
    }
  }
}

proc top_late {pin {shift -1}} {
  if {$shift < 0} {
    return [get_property $pin arrival_max_rise]
  }
  return [expr {[get_property $pin arrival_max_fall] - $shift}]
}

# Mean, earliest and latest late arrival of each group, and the extremes of each clock over the
# top's registers and SRAM clock pins
proc top_measure {} {
  estimate_parasitics -placement
  set sums {}
  set groups {}
  set clocks {}
  foreach {pin group shift} $::top_sinks {
    set time [top_late $pin $shift]
    dict lappend sums $group $time
    dict lappend clocks [dict get $::top_group_clock $group] $time
  }
  dict for {group times} $sums {
    dict set groups $group [list [top_mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
  }
  foreach pin $::top_sram_sinks {
    set found [get_property $pin clocks]
    if {[llength $found] == 1} {
      dict lappend clocks [get_property [lindex $found 0] name] [top_late $pin]
    }
  }
  set extremes {}
  dict for {clock times} $clocks {
    dict set extremes $clock [list [top_mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
  }
  return [list $groups $extremes]
}

proc top_group_means {items} {
  lassign [top_measure] groups
  set means {}
  foreach {name iterm goal cell} $items {
    dict set means $name [lindex [dict get $groups $name] 0]
  }
  return $means
}

proc top_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc top_pin_arrivals {items} {
  estimate_parasitics -placement
  set times {}
  foreach {name iterm goal cell} $items {
    dict set times $name [top_late [top_pin $iterm]]
  }
  return $times
}

# DELAY CHAINS
# Inserts a buffer in front of the pin on its present net, at the pin, and returns it. The
# database edit takes a fraction of the time of insert_buffer, which made most of the 40
# minutes of run top-37's repair with about 2,150 delay buffers. A partition's clock pin lies
# about 100 um from its instance's origin, and one delay buffer put at the origin brought each
# partition pin from 204 to about 355 ps at SS.
proc top_delay_pin {iterm cell name} {
  set block [ord::get_db_block]
  set suffix ""
  while {[$block findInst $name$suffix] ne "NULL" || [$block findNet $name${suffix}_net] ne "NULL"} {
    set suffix [expr {$suffix eq "" ? 1 : $suffix + 1}]
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name$suffix]
  set net [odb::dbNet_create $block $name${suffix}_net]
  $net setSigType CLOCK
  set box [$iterm getBBox]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {([$box xMin] + [$box xMax] - $width) / 2}] [$box yMin]
  $inst setPlacementStatus PLACED
  set source [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  return $inst
}

proc top_remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Brings each item (name, pin, goal in ps, buffer cell) to its goal with a chain of delay buffers
# in front of its pin, in rounds: measure, add or remove buffers for the remaining gap, and swap
# chain buffers to a slower threshold voltage for the part of a gap below one buffer's delay.
# Each round costs one parasitic estimate and one reading of the arrivals ('measure' is called
# with the items). The step of each chain is learnt from its own last round, since the
# first buffer at a pin moves the arrival more or less than the rest (one step measured alone
# left the free branches of run top-37 16 to 36 ps short and one capture buffer row 58 ps late).
# The chains persist in ::top_chains across calls, so a later call may trim an earlier chain.
set ::top_chains {}
set ::top_steps {BUFx2_ASAP7_75t_SL {16.0 4.5 11.0} BUFx12_ASAP7_75t_SL {20.5 3.3 10.0}}
proc top_delay_chains {items measure rounds {tolerance 2.5}} {
  set times [{*}$measure $items]
  for {set round 1} {$round <= $rounds} {incr round} {
    set edits 0
    foreach {name iterm goal cell} $items {
      if {![dict exists $::top_chains $name]} {
        dict set ::top_chains $name [list $iterm $cell {} 0 0 {*}[dict get $::top_steps $cell] {}]
      }
      lassign [dict get $::top_chains $name] iterm cell chain low high step low_step high_step last
      set gap [expr {$goal - [dict get $times $name]}]
      if {$last ne "" && [lindex $last 1] == $low && [lindex $last 2] == $high && [llength $chain] != [lindex $last 0]} {
        set learnt [expr {([dict get $times $name] - [lindex $last 3]) / ([llength $chain] - [lindex $last 0])}]
        if {$learnt > 0.4 * $step && $learnt < 2.5 * $step} {
          set step $learnt
        }
      }
      set last [list [llength $chain] $low $high [dict get $times $name]]
      if {abs($gap) <= $tolerance} {
        dict set ::top_chains $name [list $iterm $cell $chain $low $high $step $low_step $high_step $last]
        continue
      }

      # The cheapest count and swaps that meet the gap; each edit costs 0.5 ps
      set length [llength $chain]
      set best {}
      set best_cost 1e9
      set first [expr {max(0, $length + int(floor($gap / $step)) - 1)}]
      for {set count $first} {$count <= min(40, $length + int(ceil($gap / $step)) + 1)} {incr count} {
        for {set slow 0} {$slow <= min($count, 12)} {incr slow} {
          for {set slower 0} {$slower <= min($count - $slow, 3)} {incr slower} {
            set change [expr {($count - $length) * $step + ($slow - $low) * $low_step + ($slower - $high) * $high_step}]
            set cost [expr {abs($gap - $change) + 0.5 * (abs($count - $length) + abs($slow - $low) + abs($slower - $high))}]
            if {$cost < $best_cost} {
              set best_cost $cost
              set best [list $count $slow $slower]
            }
          }
        }
      }
      lassign $best count slow slower
      if {$count == $length && $slow == $low && $slower == $high} {
        continue
      }
      while {[llength $chain] > $count} {
        top_remove_buffer [lindex $chain end]
        set chain [lrange $chain 0 end-1]
      }
      regsub -all {/} $name _ label
      while {[llength $chain] < $count} {
        lappend chain [top_delay_pin $iterm $cell ${label}_delay_[llength $chain]]
      }
      regsub {_SL$} $cell _L low_cell
      regsub {_SL$} $cell _R high_cell
      set index 0
      foreach inst $chain {
        set want [expr {$index < $slow ? $low_cell : ($index < $slow + $slower ? $high_cell : $cell)}]
        if {[[$inst getMaster] getName] ne $want} {
          $inst swapMaster [[ord::get_db] findMaster $want]
        }
        incr index
      }
      set low $slow
      set high $slower
      incr edits
      dict set ::top_chains $name [list $iterm $cell $chain $low $high $step $low_step $high_step $last]
    }
    set times [{*}$measure $items]
    set gaps [lmap {name iterm goal cell} $items {expr {[dict get $times $name] - $goal}}]
    set within [llength [lsearch -all -inline -not [lmap gap $gaps {expr {abs($gap) <= $tolerance}}] 0]]
    utl::info FLW 987 [format "round %d: %d edits, %d of %d within %.1f ps, %+.1f to %+.1f ps from the goals" $round $edits \
      $within [llength $gaps] $tolerance [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
    if {!$edits} {
      break
    }
  }
  return $times
}

proc top_chain_length {name} {
  if {![dict exists $::top_chains $name]} {
    return 0
  }
  return [llength [lindex [dict get $::top_chains $name] 2]]
}

# TARGET
# Every group of registers can only be delayed, and each divided clock as a whole by delay at
# its divider, so the common target is the latest group's mean (late arrival), or later when a
# partition's trunk branch could not otherwise be brought to the top's target less the
# partition's own insertion (from its timing view).
set handle [open $::env(FDT_DEC_LIB)]
set view [read $handle]
close $handle
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view -> partition_insertion]} {
  utl::error FLW 968 "no max_clock_tree_path in $::env(FDT_DEC_LIB)"
}
set partition_offset $::env(FDT_PARTITION_OFFSET)
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fdt_dec"} {
    lappend partition_pins [$inst getName]/clk_core
  }
}
lassign [top_measure] groups
set items {}
foreach pin $partition_pins {
  lappend items $pin [[$block findInst [file dirname $pin]] findITerm clk_core] 0 BUFx12_ASAP7_75t_SL
}
set arrivals [top_pin_arrivals $items]
set target [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] + $partition_insertion - $partition_offset}]
set latest "the partition pins"
set divider_latest {}
dict for {group figures} $groups {
  if {![dict exists $::top_group_pin $group]} {
    continue
  }
  set clock [dict get $::top_group_clock $group]
  set mean [lindex $figures 0]
  # pclk is asynchronous to the core family, so its groups meet a target of their own, the
  # latest pclk group's mean, and leave the core's target alone.
  if {$clock eq "pclk"} {
    if {![info exists pclk_target] || $mean > $pclk_target} {
      set pclk_target $mean
    }
    continue
  }
  if {$clock ne "clk_core"} {
    if {![dict exists $divider_latest $clock] || $mean > [dict get $divider_latest $clock]} {
      dict set divider_latest $clock $mean
    }
  }
  if {$mean > $target} {
    set target $mean
    set latest $group
  }
}
if {![info exists pclk_target]} {
  utl::error FLW 1103 "no group of pclk registers"
}
utl::info FLW 1104 [format "pclk target %.1f ps (late arrival, the latest pclk group)" $pclk_target]
utl::info FLW 980 [format "target %.1f ps (late arrival), set by %s; %d groups of registers, partition pins at %.1f to %.1f ps" \
  $target $latest [dict size $::top_group_pin] [tcl::mathfunc::min {*}[dict values $arrivals]] \
  [tcl::mathfunc::max {*}[dict values $arrivals]]]

# DIVIDER DELAY
# Each divided clock is moved as a whole by buffers in front of its divider's clock pin, until its
# latest group meets the target.
set items {}
foreach {mux_name clock} $::env(FDT_CLOCK_MUXES_CLOCKS) {
  set divider [top_divider_of [$block findInst $mux_name]]
  set iterm [$divider findITerm CLK]
  set shift [expr {$target - [dict get $divider_latest $clock]}]
  lappend items ${clock}_divider $iterm [expr {[top_late [top_pin $iterm]] + $shift}] BUFx2_ASAP7_75t_SL
  utl::info FLW 964 [format "%s: latest group %.1f ps, its divider %.1f ps later" $clock [dict get $divider_latest $clock] $shift]
}
top_delay_chains $items top_pin_arrivals 3

# GROUP DELAY
# Each clock gate's input, and each free branch below a split tap or a divided clock's mux, is
# delayed until the mean of its registers meets the target. A gate's registers lie within a few
# ps of each other, but the gates' subtrees differ by up to 100 ps with the builder's latency
# balancing off. The branch delay stands at the branch buffer's input, on the trunk side, so the
# trees below keep the depth they were built with. Two rounds go here and the third after the
# SRAM retaps, which load the trees.
set items {}
dict for {group iterm} $::top_group_pin {
  set cell [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "BUFx2_ASAP7_75t_SL" : "BUFx12_ASAP7_75t_SL"}]
  set group_target [expr {[dict get $::top_group_clock $group] eq "pclk" ? $pclk_target : $target}]
  lappend items $group $iterm $group_target $cell
}
top_delay_chains $items top_group_means 2
detailed_placement

# MUX TEST INPUTS
# In scan shift the muxes pass clk_core to the divided trees, which skips the divider register
# and its inverter. Each mux's test input hangs on the divider node behind buffers that match
# that delay, so the divided trees keep their functional insertion in shift.
proc top_test_arrivals {items} {
  estimate_parasitics -placement
  set times {}
  foreach {name iterm goal cell} $items {
    dict set times $name [tap_arrival [top_pin $iterm]]
  }
  return $times
}
set test_items {}
set functional {}
foreach {mux_name clock} $::env(FDT_CLOCK_MUXES_CLOCKS) {
  set output [get_pins $mux_name/Y]
  dict set functional $clock [tap_arrival $output $clock]
  set_case_analysis 1 [get_ports test_mode]
  set shift [tap_arrival $output $clock]
  set_case_analysis 0 [get_ports test_mode]
  lappend test_items ${clock}_test [[$block findInst $mux_name] findITerm A1] \
    [expr {[tap_arrival [get_pins $mux_name/A1]] + [dict get $functional $clock] - $shift}] BUFx2_ASAP7_75t_SL
}
top_delay_chains $test_items top_test_arrivals 3 1.0
foreach {mux_name clock} $::env(FDT_CLOCK_MUXES_CLOCKS) {
  set_case_analysis 1 [get_ports test_mode]
  set shift [tap_arrival [get_pins $mux_name/Y] $clock]
  set_case_analysis 0 [get_ports test_mode]
  utl::info FLW 982 [format "%s: mux output at %.1f ps in shift, %.1f ps in function, %d delay buffers" \
    $clock $shift [dict get $functional $clock] [top_chain_length ${clock}_test]]
}

# SRAM CLOCK TAPS
# Each SRAM buffer's input moves to the tree net that clocks the macro at the target. The
# buffer's output stands for the macro's pin, which has no arrival of its own in OpenSTA. A
# buffer always leaves the wrapper's leaf net, even for a tree net further from the target: left
# there in top-28, its wire slowed that leaf to 174.7 ps, and its input registers' hold missed by
# 184 ps. The fixed trunk above the branch buffers feeds every tap and partition pin, and a
# branch buffer's own net feeds its whole tree, so no SRAM buffer may load them.
set kept {}
foreach trunk [tap_trunks] {
  set driver [[lindex $trunk 1] getInst]
  if {![regexp {^(clock_(root|drop|arm|branch|divider|gates|free|fall)|u_dec[0-3]_clock|u_(half|qtr)_div_u_clk_mux_u_ao_(free|fall))} [$driver getName]]} {
    lappend kept $trunk
  }
}
set ::tap_trunk_list $kept

foreach {buffer iterm} $sram_buffers {
  set output [get_pins [$buffer getName]/Y]
  set clock [tap_clock $output]
  if {$clock eq ""} {
    utl::warn FLW 988 "[$buffer getName] carries no upright clock and stays on its wrapper's leaf net"
    continue
  }
  tap_retap [$buffer findITerm A] [expr {$target - [top_late $output]}] 40 $clock 1
}

# The third round of the group delay, with the SRAM buffers on their nets
set times [top_delay_chains $items top_group_means 1]
set buffers 0
set errors {}
dict for {group iterm} $::top_group_pin {
  incr buffers [top_chain_length $group]
  set clock [dict get $::top_group_clock $group]
  dict lappend errors $clock [expr {[dict get $times $group] - ($clock eq "pclk" ? $pclk_target : $target)}]
}
dict for {clock values} $errors {
  utl::info FLW 984 [format "%s: %d groups of registers, means %+.1f to %+.1f ps from the target" $clock [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
utl::info FLW 985 "$buffers delay buffers at the clock gates and branches"

# LATE SINKS
# The builder can leave a few registers on a long leaf of their own, well after the rest of their
# clock: four clk_half receive registers at 604.3 ps, 36 ps after the next, which alone broke the
# skew across levels (run top-46). A register later than the target by more than
# FDT_LATE_SINK_MARGIN ps moves to the ungated leaf net of its clock and edge within 20 um whose
# registers arrive closest to the target. Registers behind a clock gate stay, since their net
# carries the gate's enable.
proc top_leaf_arrival {net clock falling} {
  set times {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $master] || [regexp {^(DFFL|SDFL)} $master] != $falling} {
      continue
    }
    set pin [top_pin $iterm]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] name] ne $clock} {
      continue
    }
    lappend times [top_late $pin [expr {$falling ? [get_property [lindex $clocks 0] period] / 2.0 : -1}]]
  }
  if {![llength $times]} {
    return ""
  }
  return [top_mean $times]
}

set late_margin $::env(FDT_LATE_SINK_MARGIN)
set reach [ord::microns_to_dbu 20]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL" || ![tap_ungated $net]} {
    continue
  }
  set output [$net getFirstOutput]
  if {$output ne "NULL" && [regexp {^(BUFx|INVx|CKINV)} [[[$output getInst] getMaster] getName]]} {
    lappend leaves $net
  }
}
estimate_parasitics -placement
set moved 0
foreach {pin group shift} $::top_sinks {
  set clock [dict get $::top_group_clock $group]
  set goal [expr {$clock eq "pclk" ? $pclk_target : $target}]
  set late [top_late $pin $shift]
  if {$late <= $goal + $late_margin} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set present [$iterm getNet]
  if {![tap_ungated $present]} {
    utl::warn FLW 1107 [format "%s at %.1f ps is behind a clock gate and stays" [get_full_name $pin] $late]
    continue
  }
  lassign [[$iterm getInst] getLocation] here_x here_y
  set falling [expr {$shift >= 0}]
  set best ""
  set best_error [expr {$late - $goal}]
  foreach net $leaves {
    if {$net eq $present} {
      continue
    }
    set near 0
    foreach load [$net getITerms] {
      lassign [[$load getInst] getLocation] x y
      if {abs($x - $here_x) + abs($y - $here_y) <= $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    set arrival [top_leaf_arrival $net $clock $falling]
    if {$arrival ne "" && abs($arrival - $goal) < $best_error} {
      set best $net
      set best_error [expr {abs($arrival - $goal)}]
    }
  }
  if {$best eq ""} {
    utl::warn FLW 1107 [format "%s at %.1f ps has no leaf within 20 um nearer the target" [get_full_name $pin] $late]
    continue
  }
  $iterm disconnect
  $iterm connect $best
  incr moved
  utl::info FLW 1108 [format "%s moved from %.1f ps to %s, whose registers arrive %.1f ps from the target" \
    [get_full_name $pin] $late [$best getName] $best_error]
}
utl::info FLW 1108 "$moved late registers moved to other leaves"

# PARTITION BRANCHES
# Each partition's clock pin is brought to the mean of the top's clk_core sinks less the
# partition's own insertion from its timing view, plus the offset, so that the partition's
# registers centre on the mean from which the flit ports' budgets count, which on a tree with
# a long late tail lies well before the midpoint. The trunk reaches the pins early, and delay
# buffers beside each pin make up the rest.
lassign [top_measure] groups extremes
lassign [dict get $extremes clk_core] mean earliest latest
set pin_target [expr {$mean - $partition_insertion + $partition_offset}]
set items {}
foreach pin $partition_pins {
  lappend items $pin [[$block findInst [file dirname $pin]] findITerm clk_core] $pin_target BUFx12_ASAP7_75t_SL
}
set arrivals [top_delay_chains $items top_pin_arrivals 3]
foreach pin $partition_pins {
  utl::info FLW 969 [format "%s: %d delay buffers, clock pin at %.1f ps for %.1f ps (top's sinks %.1f to %.1f ps, view insertion %.1f ps)" \
    [file dirname $pin] [top_chain_length $pin] [dict get $arrivals $pin] $pin_target $earliest $latest $partition_insertion]
}

proc top_report {when} {
  lassign [top_measure] groups extremes
  dict for {clock figures} $extremes {
    lassign $figures mean earliest latest count
    utl::info FLW 957 [format "%s: late slow-corner insertion on %s, mean %.1f ps, %.1f to %.1f ps over %d sinks" \
      $when $clock $mean $earliest $latest $count]
  }
  set worst {}
  dict for {group figures} $groups {
    if {[dict exists $::top_group_pin $group]} {
      lassign $figures mean earliest latest count
      lappend worst [list $group $mean $earliest $latest]
    }
  }
  foreach item [concat [lrange [lsort -real -index 2 $worst] 0 1] [lrange [lsort -real -index 3 $worst] end-1 end]] {
    utl::info FLW 986 [format "%s: %s mean %.1f ps, %.1f to %.1f ps" $when {*}$item]
  }
}
top_report "tree"

# SCAN ORDER
# The chains were stitched by location after global placement, where a hop can join registers
# whose clocks differ by the tree's whole spread at the capture units. Hold repair at FF after
# global route of run top-29 stopped at -170 ps after 9,808 buffers, mostly on such scan inputs.
source [file join [file dirname [info script]] scan_order.tcl]

# SETUP REPAIR
# This session holds the slow corner alone; hold is repaired at the fast corner in a session of
# its own. The constraints are read again against the final tree, so that the port delays count
# from the registers' mean clock arrival.
source $::env(FDT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# FDT_SETUP_MAX_ITERATIONS, when set, bounds the repair, so that the stage ends in a known time
# on a design whose worst paths need more than sizing and buffering. The installed OpenROAD
# checks the bound only within one endpoint, so the repair then works on the worst endpoint
# alone (flow/fdt_top/config.mk).
if {[info exists ::env(FDT_SETUP_MAX_ITERATIONS)] && $::env(FDT_SETUP_MAX_ITERATIONS) ne ""} {
  set ::env(TNS_END_PERCENT) 0
  repair_timing_helper -setup -max_iterations $::env(FDT_SETUP_MAX_ITERATIONS)
} else {
  repair_timing_helper -setup
}
detailed_placement
check_placement -verbose
top_report "repair"
report_clock_skew -digits 1
report_worst_slack -max -digits 1
