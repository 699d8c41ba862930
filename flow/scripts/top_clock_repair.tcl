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
    if {[regexp {^(clock_(gates|free)_[0-7]|u_(half|qtr)_div_u_clk_mux_u_ao_free)} [$driver getName]]} {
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

# Inserts a buffer in front of the pin on its present net, at the pin. The caller estimates
# parasitics again, after each group of edits where it can, since one estimate takes seconds on
# the top. A partition's clock pin lies about 100 um from its instance's origin, and one delay
# buffer put at the origin brought each partition pin from 204 to about 355 ps at SS.
proc top_delay_pin {iterm cell name} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set box [$iterm getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  insert_buffer -net [get_nets [[$iterm getNet] getName]] -load_pins $pin -buffer_cell $cell \
    -location $location -buffer_name $name -net_name ${name}_net
}

# Brings each pin's arrival up to its goal (ps) with a chain of delay buffers in front of it.
# One buffer goes in first and its measured step sets the length of the rest of the chain, which
# takes two parasitic estimates for the whole list. Arrivals read before the new nets are
# estimated run short: buffers added one at a time at clk_half's divider ended 32 ps past the goal.
# The first step is only an estimate of the rest. It left the free branches 16 to 36 ps short,
# and the gates' register means at 458 to 538 ps for a target of 480 ps.
proc top_delay_chains {items cell} {
  set before {}
  foreach {iterm goal clock name} $items {
    dict set before $name [tap_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $clock]
  }
  set added {}
  foreach {iterm goal clock name} $items {
    dict set added $name 0
    if {$goal - [dict get $before $name] > 8.0} {
      top_delay_pin $iterm $cell ${name}_0
      dict set added $name 1
    }
  }
  estimate_parasitics -placement
  set more {}
  foreach {iterm goal clock name} $items {
    if {[dict get $added $name]} {
      set now [tap_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $clock]
      set step [expr {max(5.0, $now - [dict get $before $name])}]
      dict set more $name [expr {min(24, max(0, int(round(($goal - $now) / $step))))}]
    }
  }
  foreach {iterm goal clock name} $items {
    if {[dict exists $more $name]} {
      for {set index 1} {$index <= [dict get $more $name]} {incr index} {
        top_delay_pin $iterm $cell ${name}_$index
      }
      dict incr added $name [dict get $more $name]
    }
  }
  estimate_parasitics -placement
  return $added
}

# Every register's slow-corner clock arrival in ps, by clock. One reading takes minutes on the
# top, so the steps below read it once and follow their own edits from single arrivals.
proc top_latencies {} {
  estimate_parasitics -placement
  set times {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set times $clock $pin [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
  }
  return $times
}

proc top_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# TARGET MEAN
# The divided trees start at their muxes in the centre and reach the receive strip and both
# capture FIFOs with about 340 ps of tree, where a tap's tree is about 150 ps deep, so the
# dividers hang on their own trunk node and the branches below the taps are delayed to meet
# them. The common target is the later divided clock's mean, since clk_core, clk_half and
# clk_qtr all meet on real transfers, or later when the partitions' trunk branches could not
# otherwise be brought to the top's mean less the partition's own insertion (from its timing
# view). The clk_qtr registers are gated at the capture FIFOs and set the target.
set handle [open $::env(FDT_DEC_LIB)]
set view [read $handle]
close $handle
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view -> partition_insertion]} {
  utl::error FLW 968 "no max_clock_tree_path in $::env(FDT_DEC_LIB)"
}
set partition_offset $::env(FDT_PARTITION_OFFSET)
set latencies [top_latencies]
set means {}
foreach clock {clk_core clk_half clk_qtr} {
  dict set means $clock [top_mean [dict values [dict get $latencies $clock]]]
}
set partition_latest 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fdt_dec"} {
    set partition_latest [expr {max($partition_latest, [tap_arrival [get_pins [$inst getName]/clk_core]])}]
  }
}
set target [expr {max([dict get $means clk_half], [dict get $means clk_qtr], \
  $partition_latest + $partition_insertion - $partition_offset)}]
utl::info FLW 980 [format "target mean %.1f ps: clk_core %.1f, clk_half %.1f, clk_qtr %.1f ps, latest partition pin %.1f ps" \
  $target [dict get $means clk_core] [dict get $means clk_half] [dict get $means clk_qtr] $partition_latest]

# Registers by branch and by clock gate
set branch_times {}
set branch_clock {}
set gate_times {}
foreach clock {clk_core clk_half clk_qtr} {
  dict for {pin time} [dict get $latencies $clock] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set gate [top_gate_of $inst]
    if {$gate ne ""} {
      dict lappend gate_times $gate $time
      continue
    }
    set branch [top_branch_of [[$inst findITerm CLK] getNet]]
    if {$branch ne ""} {
      dict lappend branch_times $branch $time
      dict set branch_clock $branch $clock
    }
  }
}

# DIVIDER DELAY
# A divided clock that falls short of the target gets buffers in front of its divider's clock
# pin. Its mean follows the arrival at its mux's output.
set items {}
set depths {}
foreach {mux_name clock} $::env(FDT_CLOCK_MUXES_CLOCKS) {
  set divider [top_divider_of [$block findInst $mux_name]]
  set output [tap_arrival [get_pins $mux_name/Y] $clock]
  set clock_pin [get_pins [$divider getName]/CLK]
  set depth [expr {[dict get $means $clock] - $output}]
  dict set depths $clock [list $output $depth]
  lappend items [$divider findITerm CLK] [expr {[tap_arrival $clock_pin] + $target - [dict get $means $clock]}] \
    clk_core ${clock}_divider_delay
}
set added [top_delay_chains $items BUFx2_ASAP7_75t_SL]
set divider_shift {}
foreach {mux_name clock} $::env(FDT_CLOCK_MUXES_CLOCKS) {
  lassign [dict get $depths $clock] before depth
  set output [tap_arrival [get_pins $mux_name/Y] $clock]
  dict set divider_shift $clock [expr {$output - $before}]
  dict set means $clock [expr {$output + $depth}]
  utl::info FLW 964 [format "%s: %d delay buffers at its divider, mean %.1f ps" $clock \
    [dict get $added ${clock}_divider_delay] [dict get $means $clock]]
}

# BRANCH DELAY
# Each free branch, below a split tap or a divided clock's mux, is delayed until the mean of its
# registers meets the target. The delay buffers stand at the branch buffer's input, on the trunk
# side, so the trees below keep the depth they were built with.
set items {}
set branch_depth {}
dict for {branch times} $branch_times {
  set clock [dict get $branch_clock $branch]
  set depth [expr {[top_mean $times] - [tap_arrival [get_pins [$branch getName]/A] $clock]}]
  if {$clock ne "clk_core"} {
    set depth [expr {$depth + [dict get $divider_shift $clock]}]
  }
  dict set branch_depth $branch $depth
  lappend items [$branch findITerm A] [expr {$target - $depth}] $clock [$branch getName]_delay
}
set added [top_delay_chains $items BUFx12_ASAP7_75t_SL]
set core_sum 0.0
set core_count 0
dict for {branch times} $branch_times {
  set clock [dict get $branch_clock $branch]
  set mean [expr {[tap_arrival [get_pins [$branch getName]/A] $clock] + [dict get $branch_depth $branch]}]
  if {$clock eq "clk_core"} {
    set core_sum [expr {$core_sum + $mean * [llength $times]}]
    incr core_count [llength $times]
  }
  utl::info FLW 981 [format "%s: %d %s registers, tree depth %.1f ps, %d delay buffers, mean %.1f ps" \
    [$branch getName] [llength $times] $clock [dict get $branch_depth $branch] \
    [dict get $added [$branch getName]_delay] $mean]
}

# GATE DELAY
# A gate's registers lie within about 20 ps of each other, but the gates' subtrees differ by up
# to 100 ps with the builder's latency balancing off, so each gate's clock input gets the delay
# that brings its own registers' mean to the target. The clk_core gates sit on the undelayed
# branch of their tap and the clk_qtr gates on their mux's output.
set items {}
set gate_depth {}
dict for {gate times} $gate_times {
  set pin [get_pins [$gate getName]/CLK]
  set clock [tap_clock $pin]
  set depth [expr {[top_mean $times] - [tap_arrival $pin $clock]}]
  if {$clock ne "clk_core"} {
    set depth [expr {$depth + [dict get $divider_shift $clock]}]
  }
  dict set gate_depth $gate [list $clock $depth]
  lappend items [$gate findITerm CLK] [expr {$target - $depth}] $clock [$gate getName]_delay
}
set added [top_delay_chains $items BUFx2_ASAP7_75t_SL]
set gate_means {}
set buffers 0
dict for {gate times} $gate_times {
  lassign [dict get $gate_depth $gate] clock depth
  set mean [expr {[tap_arrival [get_pins [$gate getName]/CLK] $clock] + $depth}]
  dict lappend gate_means $clock $mean
  incr buffers [dict get $added [$gate getName]_delay]
  if {$clock eq "clk_core"} {
    set core_sum [expr {$core_sum + $mean * [llength $times]}]
    incr core_count [llength $times]
  }
}
dict for {clock values} $gate_means {
  utl::info FLW 984 [format "%s: %d clock gates, their registers' means %.1f to %.1f ps" $clock [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
utl::info FLW 985 "$buffers delay buffers at the clock gates"
dict set means clk_core [expr {$core_sum / $core_count}]

# MUX TEST INPUTS
# In scan shift the muxes pass clk_core to the divided trees, which skips the divider register
# and its inverter. Each mux's test input hangs on the divider node behind buffers that match
# that delay, so the divided trees keep their functional insertion in shift.
set items {}
set functional {}
foreach {mux_name clock} $::env(FDT_CLOCK_MUXES_CLOCKS) {
  set output [get_pins $mux_name/Y]
  dict set functional $clock [tap_arrival $output $clock]
  set_case_analysis 1 [get_ports test_mode]
  set shift [tap_arrival $output $clock]
  set_case_analysis 0 [get_ports test_mode]
  lappend items [[$block findInst $mux_name] findITerm A1] \
    [expr {[tap_arrival [get_pins $mux_name/A1]] + [dict get $functional $clock] - $shift}] clk_core ${clock}_test_delay
}
set added [top_delay_chains $items BUFx2_ASAP7_75t_SL]
foreach {mux_name clock} $::env(FDT_CLOCK_MUXES_CLOCKS) {
  set_case_analysis 1 [get_ports test_mode]
  set shift [tap_arrival [get_pins $mux_name/Y] $clock]
  set_case_analysis 0 [get_ports test_mode]
  utl::info FLW 982 [format "%s: mux output at %.1f ps in shift, %.1f ps in function, %d delay buffers" \
    $clock $shift [dict get $functional $clock] [dict get $added ${clock}_test_delay]]
}

# SRAM CLOCK TAPS
# Each SRAM buffer's input moves to the trunk net that clocks the macro at the mean of its
# clock's registers (the capture FIFOs are on clk_half). The buffer's output stands for the
# macro's pin, which has no arrival of its own in OpenSTA. A buffer always leaves the
# wrapper's leaf net, even for a trunk net further from the target: left there in top-28,
# its wire slowed that leaf to 174.7 ps, and its input registers' hold missed by 184 ps.
# The fixed trunk above the branch buffers feeds every tap and partition pin, and a branch
# buffer's own net feeds its whole tree, so no SRAM buffer may load them.
set kept {}
foreach trunk [tap_trunks] {
  set driver [[lindex $trunk 1] getInst]
  if {![regexp {^(clock_(root|drop|arm|branch|divider|gates|free)|u_dec[0-3]_clock|u_(half|qtr)_div_u_clk_mux_u_ao_free)} [$driver getName]]} {
    lappend kept $trunk
  }
}
set ::tap_trunk_list $kept

foreach {buffer iterm} $sram_buffers {
  set output [get_pins [$buffer getName]/Y]
  set clock [tap_clock $output]
  tap_retap [$buffer findITerm A] [expr {[dict get $means $clock] - [tap_arrival $output $clock]}] 40 $clock 1
}
estimate_parasitics -placement

# PARTITION BRANCHES
# Each partition's clock pin is brought to the top's clk_core mean less the partition's own
# insertion from its timing view, so that the partition's registers straddle the top's mean.
# The trunk reaches the pins early, and delay buffers beside each pin make up the rest.
set core_mean [dict get $means clk_core]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fdt_dec"} {
    continue
  }
  set pin [get_pins [$inst getName]/clk_core]
  set pin_target [expr {$core_mean - $partition_insertion + $partition_offset}]
  set added 0
  while {[tap_arrival $pin] < $pin_target - 12.0 && $added < 16} {
    top_delay_pin [$inst findITerm clk_core] BUFx12_ASAP7_75t_SL [$inst getName]_clock_delay_$added
    estimate_parasitics -placement
    incr added
  }
  utl::info FLW 969 [format "%s: %d delay buffers, clock pin at %.1f ps for %.1f ps (view insertion %.1f ps)" \
    [$inst getName] $added [tap_arrival $pin] $pin_target $partition_insertion]
}

set latencies [top_latencies]
foreach clock {clk_core clk_half clk_qtr} {
  set times [dict values [dict get $latencies $clock]]
  utl::info FLW 957 [format "mean slow-corner insertion %.1f ps on %s, %.1f to %.1f ps" [top_mean $times] $clock \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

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
# FDT_SETUP_MAX_ITERATIONS, when set, bounds the repair so that the stage ends in a known time
# on a design whose worst paths need more than sizing and buffering.
if {[info exists ::env(FDT_SETUP_MAX_ITERATIONS)] && $::env(FDT_SETUP_MAX_ITERATIONS) ne ""} {
  repair_timing_helper -setup -max_iterations $::env(FDT_SETUP_MAX_ITERATIONS)
} else {
  repair_timing_helper -setup
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
