# Places the clock root and the register block in the centre zone before global placement,
# after the tap cells, and fixes them there. The placer has no clock nets, so the dividers
# followed their data loads and test_mode (run top-20). The placer's regions are not used,
# since global placement diverged at once with the register block in one (run top-25).
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set site_origin [[[lindex [$block getRows] 0] getBBox] xMin]

# Occupied spans per row, from the tap cells and macros placed so far. Rows are uniform, so
# each box is entered in the rows it covers.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_spans [dict create]
foreach row [$block getRows] {
  dict set row_spans [[$row getBBox] yMin] {}
}
set row_base [lindex [lsort -integer [dict keys $row_spans]] 0]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set first [expr {max(0, ([$box yMin] - $row_base) / $row_height)}]
  set last [expr {([$box yMax] - $row_base - 1) / $row_height}]
  for {set k $first} {$k <= $last} {incr k} {
    set y [expr {$row_base + $k * $row_height}]
    if {[dict exists $row_spans $y]} {
      dict lappend row_spans $y [list [$box xMin] [$box xMax]]
    }
  }
}

proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return $row
    }
  }
  return ""
}

# Packs instances left to right into rows from the top of a box downwards, each followed by
# a gap of free sites so that later upsizing finds room.
proc pack_fixed {names x0 y_top x1 gap_sites} {
  upvar #0 row_spans row_spans site_width site_width site_origin site_origin
  set block [ord::get_db_block]
  set rows [lsort -integer -decreasing [dict keys $row_spans]]
  set row_index 0
  upvar #0 row_height row_height
  while {[lindex $rows $row_index] + $row_height > $y_top} {
    incr row_index
  }
  set x $x0
  foreach name $names {
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    while {1} {
      if {$row_index >= [llength $rows]} {
        utl::error FLW 971 "no room for $name below the box top"
      }
      set y [lindex $rows $row_index]
      set x [expr {(($x - $site_origin + $site_width - 1) / $site_width) * $site_width + $site_origin}]
      if {$x + $width > $x1} {
        incr row_index
        set x $x0
        continue
      }
      set clash 0
      foreach span [dict get $row_spans $y] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clash 1
          set x [lindex $span 1]
          break
        }
      }
      if {!$clash} break
    }
    set row [row_at $y]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend row_spans $y [list $x [expr {$x + $width}]]
    set x [expr {$x + $width + $gap_sites * $site_width}]
  }
}

proc names_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found [$inst getName]
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# CLOCK ROOT
# The divider registers, their inverters and clock muxes in a band under the clk_core pin.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core_top [[$block getCoreArea] yMax]
set root [names_matching {u_half_div.* u_qtr_div.*}]
if {[llength $root] == 0} {
  utl::error FLW 972 "no divider cells to place"
}
pack_fixed $root [expr {$root_x - [ord::microns_to_dbu 6.0]}] [expr {$core_top - [ord::microns_to_dbu 0.5]}] \
  [expr {$root_x + [ord::microns_to_dbu 6.0]}] 8
utl::info FLW 973 "[llength $root] clock root cells fixed under the clk_core pin"

# REGISTER BLOCK
# Its registers below the clock root, inside the centre zone between the two bank rows. Each
# cell is followed by eight free sites, since the placement's repair sizes fixed flip-flops up
# in place and an SDFHx4 is six sites wider than an SDFHx1 (DPL-0033 with four, run top-58).
set regs [names_matching {u_regs.*}]
if {[llength $regs] == 0} {
  utl::error FLW 974 "no register block cells to place"
}
pack_fixed $regs [expr {$root_x - [ord::microns_to_dbu 10.0]}] [expr {$core_top - [ord::microns_to_dbu 6.0]}] \
  [expr {$root_x + [ord::microns_to_dbu 10.0]}] 8
utl::info FLW 975 "[llength $regs] register block cells fixed in the centre zone"
