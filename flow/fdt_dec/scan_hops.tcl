source $::env(SCRIPTS_DIR)/load.tcl

# SESSION
# Hold of every scan input at the session's corner, on a database with its tree built, in the
# flow's mode (functional clocks, scan enable free, as hold repair reads it) or in scan shift.
# Shift mode reads the sequential libraries without the ICG arc condition, as hold_eco.tcl does.
set stage $::env(FDT_HOPS_STAGE)
set mode $::env(FDT_HOPS_MODE)
if {$mode eq "shift"} {
  source $::env(FDT_FLOW)/scripts/shift_session.tcl
  read_shift_libraries $::env(OBJECTS_DIR)/eco_lib
  read_db $::env(RESULTS_DIR)/$stage.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::FDT_MODE shift
} else {
  load_design $stage.odb 4_cts.sdc
}
set ::clock_tree_built 1
source $::env(FDT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

source $::env(FDT_FLOW)/scripts/scan_clock.tcl

# Leaf buffer and the clock gate or clock mux above a flop
proc hop_clock {inst} {
  set leaf [scan_driver [[$inst findITerm CLK] getNet]]
  return [list [expr {$leaf eq "NULL" ? "none" : [$leaf getName]}] [scan_gate $inst]]
}

proc hop_early_arrival {pin} {
  set best ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise min]
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {$best eq "" || $arrival < $best} {
      set best $arrival
    }
  }
  $paths finish
  return $best
}

# PATHS
# The path ends are read first, since an arrival query afterwards leaves them stale.
set inputs {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    lappend inputs [get_pins [$inst getName]/SI]
  }
}
set rows {}
foreach end [find_timing_paths -path_delay min -to $inputs -group_path_count 100000 -endpoint_path_count 1] {
  set pins [[$end path] pins]
  set from "NULL"
  set from_clock ""
  for {set index 0} {$index < [llength $pins] && $from eq "NULL"} {incr index} {
    set pin [lindex $pins $index]
    if {![$pin is_top_level_port] && [get_property $pin name] in {QN Q}} {
      set from [sta::sta_to_db_inst [$pin instance]]
      set from_clock [lindex $pins [expr {$index + 1}]]
    }
  }
  lappend rows [list [sta::sta_to_db_inst [[$end pin] instance]] $from $from_clock [$end slack] \
    [$end data_arrival_time] [$end target_clk_delay]]
}

# HOPS BY KIND
set table [open $::env(REPORTS_DIR)/scan_hops_${stage}_$mode.tsv w]
puts $table "capture\tslack_ps\tlaunch\tlaunch_ps\tcapture_ps\tdata_ps\tlaunch_leaf\tcapture_leaf\tlaunch_gate\tcapture_gate\tlength_um"
set kinds {}
foreach row $rows {
  lassign $row to from from_clock slack arrival capture
  lassign [hop_clock $to] to_leaf to_gate
  if {$from eq "NULL"} {
    set kind port
    lassign {port 0 port port 0} from_name launch from_leaf from_gate length
  } else {
    set from_name [$from getName]
    set launch [hop_early_arrival $from_clock]
    lassign [hop_clock $from] from_leaf from_gate
    lassign [$from getLocation] from_x from_y
    lassign [$to getLocation] to_x to_y
    set length [ord::dbu_to_microns [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]]
    if {$from_gate ne $to_gate} {
      set kind gate
    } elseif {$from_leaf ne $to_leaf} {
      set kind leaf
    } else {
      set kind same
    }
  }
  set slack [expr {$slack * 1e12}]
  puts $table [format "%s\t%.2f\t%s\t%.2f\t%.2f\t%.2f\t%s\t%s\t%s\t%s\t%.2f" [$to getName] $slack $from_name \
    [expr {$launch * 1e12}] [expr {$capture * 1e12}] [expr {($arrival - $launch) * 1e12}] \
    $from_leaf $to_leaf $from_gate $to_gate $length]
  dict lappend kinds $kind [list $slack $length]
}
close $table

foreach {kind label} {same "within one leaf" leaf "to another leaf" gate "to another clock gate" port "from a port"} {
  if {![dict exists $kinds $kind]} {
    continue
  }
  set entries [dict get $kinds $kind]
  set slacks [lsort -real [lmap entry $entries { lindex $entry 0 }]]
  set lengths [lsort -real [lmap entry $entries { lindex $entry 1 }]]
  set misses 0
  set total 0.0
  foreach slack $slacks {
    if {$slack < 0} {
      incr misses
      set total [expr {$total + $slack}]
    }
  }
  set middle [expr {[llength $slacks] / 2}]
  utl::info FLW 936 [format "scan hops %s (%s, %s): %d, %d below zero (%.1f ps in all), worst %.1f ps, median %.1f ps, median length %.2f um" \
    $label $stage $mode [llength $slacks] $misses $total [lindex $slacks 0] [lindex $slacks $middle] [lindex $lengths $middle]]
}
