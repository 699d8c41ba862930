source [file join [file dirname [info script]] scan_clock.tcl]

proc order_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Greedy nearest-neighbour walk over {item x y} entries from the point given
proc order_walk {entries from_x from_y} {
  set walked {}
  while {[llength $entries]} {
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $entries]} {incr index} {
      lassign [lindex $entries $index] item x y
      set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set entry [lindex $entries $best]
    lappend walked $entry
    lassign $entry item from_x from_y
    set entries [lreplace $entries $best $best]
  }
  return $walked
}

proc order_hop_report {label flops} {
  set length 0
  set gate_changes 0
  set leaf_changes 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set before [lindex $flops [expr {$index - 1}]]
    set after [lindex $flops $index]
    lassign [order_centre $before] before_x before_y
    lassign [order_centre $after] after_x after_y
    incr length [expr {abs($after_x - $before_x) + abs($after_y - $before_y)}]
    incr gate_changes [expr {[dict get $::order_gates $before] ne [dict get $::order_gates $after]}]
    incr leaf_changes [expr {[dict get $::order_leaves $before] ne [dict get $::order_leaves $after]}]
  }
  utl::info FLW 931 [format "scan order %s: %d flops, %d gate and %d leaf changes, %.0f um between neighbours" \
    $label [llength $flops] $gate_changes $leaf_changes [ord::dbu_to_microns $length]]
}

# Leaves whose arrivals lie within this step of each other are walked by location.
set order_step 5.0

# ARRIVALS AT THE SLOW CORNER
estimate_parasitics -placement
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict set arrivals [$inst getName] [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
}

# PRESENT CHAINS
# Each scan input is traced back through buffers to the flop or scan-in buffer that feeds it.
# A flop keeps the net on which its successor's scan input sits, so buffers on the way (the
# divider's data buffer) stay where they are.
set ::order_gates {}
set ::order_leaves {}
set chain_heads {}
set chain_tails {}
set feeds {}
set successor_of {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  dict set ::order_gates $inst [scan_gate $inst]
  dict set ::order_leaves $inst [[scan_driver [[$inst findITerm CLK] getNet]] getName]
  set net [[$inst findITerm SI] getNet]
  set cell [scan_driver $net]
  while {$cell ne "NULL" && ![regexp {^SDF[HL]x} [[$cell getMaster] getName]] && ![string match $::env(FDT_SCAN_IN)_*_buffer [$cell getName]]} {
    set cell [scan_driver [[$cell findITerm A] getNet]]
  }
  if {$cell eq "NULL"} {
    utl::error FLW 930 "the scan input of [$inst getName] traces back to no flop or scan-in buffer"
  }
  if {[regexp "^$::env(FDT_SCAN_IN)_(\\d+)_buffer$" [$cell getName] -> chain]} {
    dict set chain_heads $chain $net
  } else {
    dict set feeds $cell $net
    dict set successor_of $cell $inst
  }
}
foreach chain [dict keys $chain_heads] {
  set out_buffer [$block findInst "$::env(FDT_SCAN_OUT)_${chain}_buffer"]
  set cell [scan_driver [[$out_buffer findITerm A] getNet]]
  while {$cell ne "NULL" && ![regexp {^SDF[HL]x} [[$cell getMaster] getName]]} {
    set cell [scan_driver [[$cell findITerm A] getNet]]
  }
  dict set feeds $cell [[$out_buffer findITerm A] getNet]
  dict set chain_tails $chain $out_buffer
}

# NEW ORDER BY GROUP
# The chains were stitched by location before the tree, where neighbouring flops mostly sit
# under different clock gates (the lane entries of one bit lie side by side). Such a hop loses
# the common-path credit and takes the other branch's insertion, and these hops were 2,317 of
# the 2,327 scan-input hold misses at FF after the tree of run dec-15. So each group is chained
# again by clock gate, from the latest mean arrival to the earliest, and within a gate leaf by
# leaf, also from late to early. Falling-edge flops still lead, and the chains keep their counts.
foreach group $::env(FDT_SCAN_GROUPS) {
  lassign $group clocks first_chain chain_count
  set members {}
  set before {}
  for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
    foreach iterm [[dict get $chain_heads $chain] getITerms] {
      if {[$iterm isInputSignal]} {
        set flop [$iterm getInst]
      }
    }
    while {1} {
      lappend before $flop
      if {![dict exists $successor_of $flop]} {
        break
      }
      set flop [dict get $successor_of $flop]
    }
  }
  order_hop_report "before, chains $first_chain to [expr {$first_chain + $chain_count - 1}]" $before

  # Gates by mean arrival, and within each the leaves by arrival
  set by_edge {}
  foreach flop $before {
    set edge [string index [[$flop getMaster] getName] 3]
    dict lappend by_edge $edge $flop
  }
  set order {}
  set tapped {}
  lassign [order_centre [$block findInst "$::env(FDT_SCAN_IN)_${first_chain}_buffer"]] at_x at_y
  foreach edge {L H} {
    if {![dict exists $by_edge $edge]} {
      continue
    }
    set gates {}
    foreach flop [dict get $by_edge $edge] {
      set leaf [dict get $::order_leaves $flop]
      set gate [dict get $::order_gates $flop]
      if {![dict exists $arrivals [$flop getName]]} {
        utl::error FLW 933 "no clock arrival at [$flop getName]"
      }
      set arrival [dict get $arrivals [$flop getName]]
      dict lappend gates $gate [list $flop $leaf $arrival]
    }
    # A flop on a trunk tap (the divider) runs far ahead of its gate's leaves and is set aside.
    set ranked {}
    dict for {gate entries} $gates {
      set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 2 }]] / [llength $entries]}]
      set kept {}
      foreach entry $entries {
        if {[lindex $entry 2] < $mean - 50.0} {
          lappend tapped [lindex $entry 0]
        } else {
          lappend kept $entry
        }
      }
      if {[llength $kept]} {
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $kept { lindex $entry 2 }]] / [llength $kept]}]
        lappend ranked [list $mean $kept]
      }
    }

    foreach gate_entry [lsort -real -decreasing -index 0 $ranked] {
      set leaves {}
      foreach entry [lindex $gate_entry 1] {
        dict lappend leaves [lindex $entry 1] $entry
      }
      set steps {}
      dict for {leaf entries} $leaves {
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 2 }]] / [llength $entries]}]
        set sum_x 0
        set sum_y 0
        foreach entry $entries {
          lassign [order_centre [lindex $entry 0]] x y
          incr sum_x $x
          incr sum_y $y
        }
        set count [llength $entries]
        dict lappend steps [expr {int(floor($mean / $order_step))}] \
          [list $entries [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
      foreach step [lsort -integer -decreasing [dict keys $steps]] {
        foreach leaf_entry [order_walk [dict get $steps $step] $at_x $at_y] {
          set flops {}
          foreach entry [lindex $leaf_entry 0] {
            lappend flops [list [lindex $entry 0] {*}[order_centre [lindex $entry 0]]]
          }
          foreach flop_entry [order_walk $flops $at_x $at_y] {
            lappend order [lindex $flop_entry 0]
            lassign [lrange $flop_entry 1 2] at_x at_y
          }
        }
      }
    }
  }

  # A flop on a trunk tap goes just ahead of the last flop under no clock mux. At either end of a
  # chain it would be a port register 200 ps ahead of the mean arrival (run dec-16), and the
  # chain would end on a clk_half register, whose path to scan_out crosses to clk_core.
  if {[llength $tapped]} {
    for {set tail [expr {[llength $order] - 1}]} {$tail > 0} {incr tail -1} {
      set gate [$block findInst [dict get $::order_gates [lindex $order $tail]]]
      if {$gate eq "NULL" || ![string match AO22* [[$gate getMaster] getName]]} {
        break
      }
    }
    set last [lindex $order $tail]
    set order [concat [lreplace $order $tail $tail] $tapped [list $last]]
    foreach flop $tapped {
      utl::info FLW 935 "[$flop getName] on a trunk tap goes ahead of [$last getName]"
    }
  }

  # STITCH
  set total [llength $order]
  for {set strip 0} {$strip < $chain_count} {incr strip} {
    set chain [expr {$first_chain + $strip}]
    set start [expr {$strip * $total / $chain_count}]
    set end [expr {($strip + 1) * $total / $chain_count - 1}]
    set previous_net [dict get $chain_heads $chain]
    foreach flop [lrange $order $start $end] {
      set input [$flop findITerm SI]
      $input disconnect
      $input connect $previous_net
      set previous_net [dict get $feeds $flop]
    }
    set out_input [[dict get $chain_tails $chain] findITerm A]
    $out_input disconnect
    $out_input connect $previous_net
    utl::info FLW 932 "scan chain $chain: [expr {$end - $start + 1}] flops, ends on [[lindex $order $end] getName]"
  }
  order_hop_report "after, chains $first_chain to [expr {$first_chain + $chain_count - 1}]" $order
}
