# Both levels' clock repair hooks source this after the tree is built, with $block and
# $root_net set.

# TRUNK RULE
# The pin's net and every clock net that drives only tree buffers get double spacing on M5 and
# M6. Their width stays at the minimum, because the kit's width tables allow nothing between the
# minimum and five times it on these layers, and double width broke them at detailed route
# (run dec-07).
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {M5 M6} {
  set layer [$tech findLayer $name]
  lappend widths $name [ord::dbu_to_microns [$layer getWidth]]
  lappend spacings $name [ord::dbu_to_microns [expr {2 * [$layer getSpacing]}]]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
    }
  }
  if {$net eq $root_net || !$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_count
  }
}
utl::info FLW 911 "$trunk_count clock trunk nets on the double-spacing rule"

# DIVIDER TAPS
# These measure the mean clock arrival at a clock's registers and move a pin onto the trunk net
# whose arrival meets a target; the constraints must be read against the built tree first.
proc tap_mean {clock} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {[dict get $means slow] * 1e12}]
}

# Arrivals are read from the path iterators, which an edit leaves empty until arrivals are found again
proc tap_arrival {pin {clock clk_core}} {
  sta::find_timing_cmd 0
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict get $times $clock slow] * 1e12}]
}

# The clock that reaches the pin uninverted
proc tap_clock {pin} {
  sta::find_timing_cmd 0
  return [lindex [dict keys [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]] 0]
}

# Whether the net is reached from its root through buffers alone. A net behind a clock gate
# carries that gate's enable and must never take another load.
proc tap_ungated {net} {
  while {1} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      return 1
    }
    set master [[[$output getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 0
    }
    if {![regexp {^BUFx} $master]} {
      return 1
    }
    set net [[[$output getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 1
    }
  }
}

# The ungated trunk nets, each with its driver and its loads' locations, listed once a session.
# Retaps add loads to these nets but no new ones.
proc tap_trunks {} {
  if {[info exists ::tap_trunk_list]} {
    return $::tap_trunk_list
  }
  set ::tap_trunk_list {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![regexp {^BUFx} [[[$output getInst] getMaster] getName]] || ![tap_ungated $net]} {
      continue
    }
    set points {}
    foreach load [$net getITerms] {
      lappend points {*}[[$load getInst] getLocation]
    }
    lappend ::tap_trunk_list [list $net $output $points]
  }
  return $::tap_trunk_list
}

# Moves the pin to the trunk net of the clock, within the radius in um, whose driver arrives
# closest to the pin's present arrival plus the offset. It stays where it is when no trunk net
# comes closer than its present net, unless leave is 1, for a pin that must not stay there.
proc tap_retap {iterm offset radius {clock clk_core} {leave 0}} {
  lassign [[$iterm getInst] getLocation] here_x here_y
  set reach [ord::microns_to_dbu $radius]
  set present [tap_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $clock]
  set target [expr {$present + $offset}]
  set best ""
  set best_error 1e9
  foreach trunk [tap_trunks] {
    lassign $trunk net output points
    set near 0
    foreach {x y} $points {
      if {abs($x - $here_x) + abs($y - $here_y) <= $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    set pin [get_pins [[$output getInst] getName]/[[$output getMTerm] getName]]
    if {[catch {tap_arrival $pin $clock} arrival]} {
      continue
    }
    if {abs($arrival - $target) < $best_error} {
      set best $net
      set best_error [expr {abs($arrival - $target)}]
    }
  }
  if {$best eq "" || ($best_error > abs($offset) && !$leave)} {
    utl::warn FLW 912 "no tree net near [[$iterm getInst] getName] arrives [format %.1f $offset] ps later"
    return
  }
  utl::info FLW 913 [format "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved to %s, %.1f ps from the target" \
    [$best getName] $best_error]
  $iterm disconnect
  $iterm connect $best
}
