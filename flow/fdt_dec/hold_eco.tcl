source $::env(SCRIPTS_DIR)/load.tcl

# LIBRARIES
# Read as the kit has them, the sequential libraries would also move the mean clock arrival
# that the port delays count from (7 ps at FF in run dec-09).
source $::env(FDT_FLOW)/scripts/shift_session.tcl
read_shift_libraries $::env(OBJECTS_DIR)/eco_lib

# The database is read without the flow's constraints, whose clk_half would stay defined in
# shift mode.
read_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_pre_eco.spef
}

# SCAN SHIFT CONSTRAINTS
# In scan shift clk_core reaches the clk_half registers through the clock mux, 20 to 40 ps after
# the clk_core registers, so scan paths into them miss hold. The earlier repairs time the
# functional mode only. Shift mode has no generated clock, so both corners can share the
# session. The functional misses of run dec-08 are scan paths that shift mode times alike.
set ::clock_tree_built 1
set ::FDT_MODE shift
source $::env(FDT_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc report_hold {stage} {
  foreach corner $::env(CORNERS) {
    set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    set kinds {}
    foreach end $ends {
      set total [expr {$total + [$end slack]}]
      set pin [$end pin]
      set kind [expr {[$pin is_top_level_port] ? "port" : [lindex [split [sta::get_full_name $pin] /] end]}]
      dict incr kinds $kind
    }
    set worst [expr {[llength $ends] ? [[lindex $ends 0] slack] : 0.0}]
    utl::info FLW 918 [format "%s, %s: worst hold %.1f ps, %d endpoints missing, %.1f ps in all, by pin %s" \
      $stage $corner [sta::time_sta_ui $worst] [llength $ends] [sta::time_sta_ui $total] $kinds]
  }
}
report_hold "before repair"

# REPAIR
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# The clock gate enables hold the block's least functional setup slack (+40.7 ps at SS in run
# dec-10), which this session does not time, so their nets get no buffer.
set enables [protect_gate_enables $block]

global_route -start_incremental

# CLOCK PINS ON LONG LEAF WIRES
# The tree can leave a register 15 to 25 um from its leaf buffer, and the route then gave two
# such clock pins 4.9 and 6.7 kohm of leaf wire and 147 and 199 ps of slew at SS, against 60 ps
# at TT and under 51 ps on every other clock pin (run dec-25). A register clock pin over 60 ps
# here moves to the leaf net of the same clock gate whose buffer is nearest, ahead of the hold
# repair, which then sees its new arrival. The move clocks the register earlier, and this
# session does not time functional setup, so setup into the moved register is left to sign-off
# (+0.07 ps at SS into u_lane1.g_entry[0].entry_q[50] in run dec-25).
proc clock_source {net} {
  while {1} {
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![regexp {^BUFx} [[[$output getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$output getInst] findITerm A] getNet]
  }
}

set leaves {}
foreach net [$block getNets] {
  set output [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $output eq "NULL" || ![regexp {^BUFx} [[[$output getInst] getMaster] getName]]} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      dict lappend leaves [[clock_source $net] getName] [list $net {*}[[$output getInst] getLocation]]
      break
    }
  }
}

set retapped 0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= 60} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  set source [[clock_source $net] getName]
  if {![dict exists $leaves $source]} continue
  lassign [$inst getLocation] x y
  set best $net
  set best_distance 1e12
  foreach leaf [dict get $leaves $source] {
    lassign $leaf leaf_net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if {$best eq $net} continue
  foreach changed [list $net $best] {
    if {[$changed getWire] ne "NULL"} {
      odb::dbWire_destroy [$changed getWire]
    }
  }
  $iterm disconnect
  $iterm connect $best
  incr retapped
  utl::info FLW 926 [format "clock: %s at %.1f ps moved from %s to %s" [$inst getName] $slew [$net getName] [$best getName]]
}
utl::info FLW 927 "$retapped register clock pins over 60 ps of slew moved to a nearer leaf"

# The margin is 2 ps, because this session reads the worst shift path within 1.5 ps of sign-off
# at both corners. At 6 ps, 2,029 endpoints took 2,082 buffers, against 385 and 429 at 2 ps.
# After the full route from the guides the worst shift path came out 2.05 ps below this
# session's figure, 0.05 fs short of zero at FF (run dec-13), so the margin is 3 ps.
repair_timing -hold -hold_margin 3 -max_buffer_percent 40 -verbose

# The pins over a slew limit given in seconds, read from the slew report: the session reads
# the kit's time unit (ps), so the limit is converted before set_max_transition.
proc slew_pins_over {limit} {
  set_max_transition [sta::time_sta_ui $limit] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}

# SLEW
# The routed partition left scan-enable nets over the 320 ps slew limit: 331 ps on the pins of
# one 91-load net before the ECO and 378 ps after the route from the guides (run dec-13). The
# driver of each net with a pin over 90% of the limit in this session is sized up to the
# strongest buffer of its threshold voltage.
set resized {}
foreach pin [slew_pins_over 288e-12] {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [$driver instance]]
    set master [[$inst getMaster] getName]
    if {[dict exists $resized [$inst getName]]} continue
    if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_([LRS]+)$} $master -> vt] && $master ne "BUFx24_ASAP7_75t_$vt"} {
      set stronger [expr {[string match BUFx16f* $master] ? "BUFx24_ASAP7_75t_$vt" : "BUFx16f_ASAP7_75t_$vt"}]
      replace_cell [$inst getName] $stronger
      $inst setPlacementStatus PLACED
      dict set resized [$inst getName] "$master to $stronger"
    }
  }
}
dict for {name change} $resized {
  utl::info FLW 923 "slew: $name sized up from $change"
}
utl::info FLW 924 "[dict size $resized] drivers of nets over 90% of the slew limit sized up"

# Sizing up took only 51 ps off the one scan-enable net of run dec-14, whose 91 loads and wire
# set its slew, and the route from the guides adds about 15% to this session's figure. So a
# net of more than 32 loads with a pin still over 75% of the limit (240 ps) is split: a new
# BUFx16f at the centroid of the loads east of the median drives those loads.
set split {}
foreach pin [slew_pins_over 240e-12] {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[dict exists $split [$net getName]] || [$net getSigType] in {CLOCK POWER GROUND}} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if {[llength $loads] <= 32} continue
  set loads [lsort -integer -index 0 $loads]
  set east [lrange $loads [expr {[llength $loads] / 2}] end]
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach load $east {
    set iterm [lindex $load 1]
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $east]
  set vt [regsub {^.*_ASAP7_75t_} [[[[$net getFirstOutput] getInst] getMaster] getName] {}]
  set label slew_split_[dict size $split]
  insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell BUFx16f_ASAP7_75t_$vt \
    -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]] \
    -buffer_name $label -net_name ${label}_net
  dict set split [$net getName] $count
}
dict for {name count} $split {
  utl::info FLW 925 "slew: $name split, $count of its loads moved to a buffer of their own"
}
detailed_placement
report_hold "after repair"
foreach enable $enables {
  $enable setDoNotTouch 0
}

# NETS ROUTED AGAIN
# The new buffers' nets lose their wires. So do the nets of the cells that abut a buffer in its
# row, whose pins the router may reach afresh: in run dec-09 detailed route stopped on a pin that
# kept its old wire (DRT-1231).
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  } else {
    lappend added $inst
  }
}

set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set by_row {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend by_row [expr {[$box yMin] / $row_height}] $inst
}

set neighbours {}
foreach inst $added {
  set box [$inst getBBox]
  foreach other [dict get $by_row [expr {[$box yMin] / $row_height}]] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMax] >= [$box xMin] && [$other_box xMin] <= [$box xMax]} {
      dict set neighbours [$other getName] $other
    }
  }
}

set touched {}
set near_nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# Clock nets and wide nets keep their wires, since routing them again would move the tree's
# latency or most of the block.
dict for {name inst} $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $touched [$net getName]]} continue
    if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} continue
    dict set near_nets [$net getName] $net
  }
}

foreach nets [list $touched $near_nets] {
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
utl::info FLW 916 "[llength $added] hold buffers, [dict size $touched] of their nets and [dict size $near_nets] nets of [dict size $neighbours] abutting cells routed again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_eco.rpt
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
