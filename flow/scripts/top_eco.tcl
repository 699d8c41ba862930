source $::env(SCRIPTS_DIR)/load.tcl

# TIMING ECO ON THE ROUTED TOP
# Three sessions, each against the parasitics extracted from the routed database and each with
# one corner, as sign-off times them: slew, capacitance and setup at SS (setup), hold at FF in
# the flow's mode (hold), and hold at FF in scan shift (shift). With both corners in one
# session the slow corner read 579 hold endpoints down to -73.7 ps on top-34's routes, where
# sign-off met hold at SS (run top-40). Each session hands the next its database, and the nets
# of new, resized or moved cells and of the cells abutting them lose their wires for the ECO
# route.
set step $::env(FDT_ECO_STEP)
set input [dict get {setup 5_2_route_pre_eco.odb hold 5_2_eco_setup.odb shift 5_2_eco_hold.odb} $step]

source [file join [file dirname [info script]] shift_session.tcl]
if {$step eq "shift"} {
  # The database is read without the flow's constraints, whose clk_half would stay defined in
  # shift.
  read_shift_libraries $::env(OBJECTS_DIR)/shift_lib
  read_db $::env(RESULTS_DIR)/$input
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::FDT_MODE shift
} else {
  load_design $input 5_1_grt.sdc
  set ::FDT_MODE $::env(FDT_MODE)
}
set ::clock_tree_built 1
source $::env(FDT_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_pre_eco.spef
}

proc report_slack {stage} {
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach end $ends {
        set total [expr {$total + [$end slack]}]
      }
      set worst [expr {[llength $ends] ? [[lindex $ends 0] slack] : 0.0}]
      utl::info FLW 1101 [format "%s, %s %s %s: worst %.1f ps, %d endpoints below zero, %.1f ps in all" \
        $::FDT_MODE $stage $corner [expr {$delay eq "max" ? "setup" : "hold"}] [sta::time_sta_ui $worst] \
        [llength $ends] [sta::time_sta_ui $total]]
    }
  }
}
report_slack "before $step repair"

# REPAIR
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getWidth] [$inst getLocation]]
}

global_route -start_incremental
if {$step eq "setup"} {
  # Detailed routes are longer than the global routes that the last repair of slew and
  # capacitance saw, and the hold buffers came after it: 570 pins over the slew limit at SS in
  # run top-40. The margin leaves room for the ECO route.
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  report_slack "after slew and capacitance repair"

  # Threshold voltage swaps keep every wire in place. A pin swap would leave the routed wires
  # on the other pins, so it is left out.
  repair_timing -setup -sequence "vt_swap,sizeup" -skip_pin_swap -setup_margin $::env(FDT_ECO_SETUP_MARGIN) \
    -skip_last_gasp -verbose
} else {
  # The clock gate enables carry functional setup that the fast corner does not see.
  set enables [protect_gate_enables $block]
  # The kit's hold buffers are released for hold repair alone: released in the whole session,
  # the setup step's slew repair took HB1xp67 as wire and load buffers, and sign-off of run
  # top-45 read -162.9 ps of setup and 0.84 ns of slew through them at SS.
  source [file join [file dirname [info script]] hold_cells.tcl]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5 -verbose
  foreach enable $enables {
    $enable setDoNotTouch 0
  }
}

# Only the new and the resized cells are legalized, so that the rest keep their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getWidth]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_slack "after $step repair"

# NETS ROUTED AGAIN
# A threshold voltage swap keeps the cell's outline and pins, so its nets keep their wires.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    dict set changed $name $inst
    continue
  }
  lassign [dict get $before $name] width location
  if {$width != [[$inst getMaster] getWidth] || $location ne [$inst getLocation]} {
    dict set changed $name $inst
  }
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set by_row {}
foreach inst [$block getInsts] {
  dict lappend by_row [expr {[[$inst getBBox] yMin] / $row_height}] $inst
}
set neighbours {}
dict for {name inst} $changed {
  set box [$inst getBBox]
  foreach other [dict get $by_row [expr {[$box yMin] / $row_height}]] {
    set other_box [$other getBBox]
    if {![dict exists $changed [$other getName]] && [$other_box xMax] >= [$box xMin] && [$other_box xMin] <= [$box xMax]} {
      dict set neighbours [$other getName] $other
    }
  }
}

# Clock nets of the abutting cells keep their wires, since routing them again would move the
# tree's latency. Every other net of theirs is routed again: with their nets of more than 16 pins
# kept, the ECO route of top-34 stopped four times on pins next to a new cell that the kept wires
# left without an access point (DRT-1231, three scan enable pins and one data pin, run top-40).
set rerouted {}
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
set near 0
dict for {name inst} $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $rerouted [$net getName]]} continue
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    dict set rerouted [$net getName] $net
    incr near
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 1102 "$step: [dict size $changed] cells new, resized or moved; [dict size $rerouted] nets routed again, $near of them of [dict size $neighbours] abutting cells"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$step.rpt
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_2_eco_$step.odb
