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

# PIN SIDES
# Flit pins on the south edge, every other signal pin on the north edge, clk_core near its centre
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set side [expr {[$box yMin] == [$die yMin] ? "south" : ([$box yMax] == [$die yMax] ? "north" : "other")}]
  set wanted [expr {[string match flit_* [$bterm getName]] ? "south" : "north"}]
  if {$side ne $wanted} {
    lappend failures "pin [$bterm getName] is on the $side edge, not the $wanted"
  }
}
set box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set offset [ord::dbu_to_microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
if {$offset > 5.0} {
  lappend failures "clk_core lies $offset um from the centre of the north edge"
}

# SCAN CHAINS
# Each chain runs from its scan_in pin over SI and QN, through buffers and inverters, to its
# scan_out pin, and together they hold every scan flop once.
proc check_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[check_loads [$output getNet]]
        }
      }
    } else {
      lappend found [list [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName]]
  }
  return $found
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
for {set chain 0} {[$block findBTerm "$::env(FDT_SCAN_IN)\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "$::env(FDT_SCAN_IN)\[$chain\]"] getNet]
  set length 0
  set ends {}
  set rising_seen 0
  while {$net ne "NULL"} {
    set next "NULL"
    set ends {}
    foreach load [check_loads $net] {
      lassign $load name pin
      if {$name eq "port"} {
        lappend ends $pin
      } elseif {$pin eq "SI"} {
        set inst [$block findInst $name]
        if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
          lappend failures "chain $chain reaches $name twice or off the scan flops"
          break
        }
        dict set scan_flops $name 1
        incr length
        if {[string match SDFL* [[$inst getMaster] getName]] && $rising_seen} {
          lappend failures "chain $chain has falling-edge $name after a rising-edge flop"
        }
        set rising_seen [expr {$rising_seen || [string match SDFH* [[$inst getMaster] getName]]}]
        set next [[$inst findITerm QN] getNet]
        set last $name
      }
    }
    set net $next
  }
  if {"$::env(FDT_SCAN_OUT)\[$chain\]" ni $ends} {
    lappend failures "chain $chain ends at '$ends', not at $::env(FDT_SCAN_OUT)\[$chain\]"
  }
  foreach pattern $::env(FDT_SCAN_SKIP) {
    if {$length && [string match $pattern $last]} {
      lappend failures "chain $chain ends on $last, a synchronizer's first stage"
    }
  }
  puts "chain $chain: $length scan flops, ends at $ends"
}
set expected 0
foreach group $::env(FDT_SCAN_GROUPS) {
  incr expected [lindex $group 2]
}
if {$chain != $expected} {
  lappend failures "$chain scan chains, not $expected"
}
dict for {name reached} $scan_flops {
  if {!$reached} {
    lappend failures "scan flop $name is on no chain"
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
