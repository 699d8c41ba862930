source $::env(SCRIPTS_DIR)/load.tcl

set failures {}
set database [expr {[info exists ::env(FDT_CHECK_ODB)] ? $::env(FDT_CHECK_ODB) : "3_place.odb"}]
set mode [expr {[info exists ::env(FDT_MODE)] ? $::env(FDT_MODE) : "func"}]
set report_dir $::env(REPORTS_DIR)

# SDC NAMES
# Every lookup that finds nothing is caught as it is warned about.
set ::unmatched {}
rename sta::sta_warn sta::sta_warn_plain
proc sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    lappend ::unmatched $message
  }
  sta::sta_warn_plain $id $message
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $database]
set ::FDT_MODE $mode
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

foreach message $::unmatched {
  lappend failures "sdc ($mode): $message"
}

# OpenSTA passes no clock through a clock gate whose test enable is held at 1, so the shift
# mode's registers behind the gates would show as unconstrained. They are checked here with the
# scan enable switching at the scan clock instead, test_mode still at 1.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock clk_core 5000 [get_ports scan_en]
}

# TIMING SETUP
# check_setup prints one line a problem, so any output fails.
set setup_report $report_dir/check_setup_$mode.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $setup_report
set handle [open $setup_report]
set lines [split [string trim [read $handle]] "\n"]
close $handle
foreach line $lines {
  if {$line ne ""} {
    lappend failures "check_setup ($mode): $line"
  }
}

# PLACEMENT AND MACROS
if {[catch {check_placement -verbose -report_file_name $report_dir/check_placement.rpt} message]} {
  lappend failures "placement: $message"
}
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] lies outside the die"
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    lappend failures "supply net [$net getName] has no pin"
  }
  if {[catch {check_power_grid -net [$net getName]} message]} {
    lappend failures "grid [$net getName]: $message"
  }
}

# VERDICT
foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 930 "[llength $failures] checks of the placed partition failed in mode $mode"
}
puts "PASS placed partition checks in mode $mode"
