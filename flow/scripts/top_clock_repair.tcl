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

# GATED BRANCHES
# The tree builder hangs the clock gates on the partitions' branch, which reaches them ahead of
# the register branch's root delay chain: gated registers were clocked up to 180 ps before the
# free ones at FF (run top-14). Each gate's input moves to the trunk net that brings its
# registers' mean to the free registers' mean.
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

estimate_parasitics -placement
set free {}
set gated {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
  set time [expr {[lindex [dict values $corners] 0] * 1e12}]
  set gate [top_gate_of [sta::sta_to_db_inst [$pin instance]]]
  if {$gate eq ""} {
    lappend free $time
  } else {
    dict lappend gated [$gate getName] $time
  }
}
set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
set moved 0
dict for {gate times} $gated {
  set offset [expr {$free_mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
  if {abs($offset) > 20} {
    tap_retap [[$block findInst $gate] findITerm CLK] $offset 40
    incr moved
  }
}
utl::info FLW 961 [format "%d of %d clock gates retapped towards the free registers' mean of %.1f ps" \
  $moved [dict size $gated] $free_mean]

# DIVIDER TAPS
# The tree builder clocks each divider register like any leaf, which puts its divided clock a
# whole clk_core insertion late. Each register and its mux's test input are taken from the
# trunk instead, at the point whose arrival brings the divided registers to the mean of the
# clk_core registers at the slow corner: the register for the functional mode, the mux input
# for scan shift, where clk_core passes the mux. This comes after the gates are retapped,
# since retapping 344 gates after the dividers left clk_half 100 ps ahead of clk_core (run top-26).

foreach {mux_name clock} $::env(FDT_CLOCK_MUXES_CLOCKS) {
  set mux [$block findInst $mux_name]
  set net [[$mux findITerm B1] getNet]
  while {1} {
    set divider [top_driver $net]
    if {[string match SDFH* [[$divider getMaster] getName]]} {
      break
    }
    set net [[$divider findITerm A] getNet]
  }
  foreach iterm [list [$divider findITerm CLK] [$mux findITerm A1]] {
    $iterm disconnect
    $iterm connect $root_net
  }
  set offset [expr {[tap_mean clk_core] - [tap_mean $clock]}]
  tap_retap [$divider findITerm CLK] $offset 30

  # The trunk nets near the root come in steps of about 20 ps, and the nearest one left the
  # /2 register 57 ps early in top-28. Buffers in front of its clock pin make up the rest.
  set lag [expr {[tap_mean clk_core] - [tap_mean $clock]}]
  set added 0
  while {$lag > 15.0 && $added < 4} {
    set tap_net [[$divider findITerm CLK] getNet]
    insert_buffer -net [get_nets [$tap_net getName]] -load_pins [get_pins [$divider getName]/CLK] \
      -buffer_cell BUFx2_ASAP7_75t_SL -buffer_name ${clock}_divider_delay_$added \
      -net_name ${clock}_divider_delay_net_$added
    estimate_parasitics -placement
    set lag [expr {[tap_mean clk_core] - [tap_mean $clock]}]
    incr added
  }
  utl::info FLW 964 [format "%s: %d delay buffers at its divider, %.1f ps behind clk_core's mean" \
    $clock $added [expr {-$lag}]]

  set_case_analysis 1 [get_ports test_mode]
  set offset [expr {[tap_mean clk_core] - [tap_mean $clock]}]
  tap_retap [$mux findITerm A1] $offset 30
  set_case_analysis 0 [get_ports test_mode]
}

# SRAM CLOCK TAPS
# Each SRAM buffer's input moves to the trunk net that clocks the macro at the mean of its
# clock's registers (the capture FIFOs are on clk_half). The buffer's output stands for the
# macro's pin, which has no arrival of its own in OpenSTA. A buffer always leaves the
# wrapper's leaf net, even for a trunk net further from the target: left there in top-28,
# its wire slowed that leaf to 174.7 ps, and its input registers' hold missed by 184 ps.
set means {}
foreach {buffer iterm} $sram_buffers {
  set output [get_pins [$buffer getName]/Y]
  set clock [tap_clock $output]
  if {![dict exists $means $clock]} {
    dict set means $clock [tap_mean $clock]
  }
  tap_retap [$buffer findITerm A] [expr {[dict get $means $clock] - [tap_arrival $output $clock]}] 40 $clock 1
}

foreach clock {clk_core clk_half clk_qtr} {
  utl::info FLW 957 [format "mean slow-corner insertion %.1f ps on %s" [tap_mean $clock] $clock]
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
