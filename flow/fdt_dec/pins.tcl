proc fdt_bus {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Place the pins in the given order along one edge, on every third M5 track or as close as the
# edge allows, centred on the die. An empty name leaves a slot free.
proc fdt_place_row {pins edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pitch 0.048
  set offset 0.012
  set die_width [ord::dbu_to_microns [$die dx]]
  set tracks [expr {int(($die_width - $offset) / $pitch)}]
  set count [llength $pins]
  set step [expr {min(3, ($tracks - 8) / ($count - 1))}]
  if {$step < 2} {
    utl::error FLW 901 "$count pins do not fit the $edge edge at two tracks apart"
  }
  set first [expr {($tracks - ($count - 1) * $step) / 2}]
  set depth 0.240
  set y [expr {$edge eq "north" ? [ord::dbu_to_microns [$die yMax]] - $depth / 2 : [ord::dbu_to_microns [$die yMin]] + $depth / 2}]
  set index 0
  foreach pin $pins {
    set x [expr {$offset + ($first + $index * $step) * $pitch}]
    incr index
    if {$pin eq ""} {
      continue
    }
    place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size [list 0.024 $depth] -force_to_die_boundary
  }
}

# SOUTH EDGE
# Flit data in bus order, with valid and sideband between the two halves
set south [concat [fdt_bus flit_data 0 255] flit_valid [fdt_bus flit_sb 0 15] [fdt_bus flit_data 256 511]]
fdt_place_row $south south

# NORTH EDGE
# Message lanes 0 and 1 to the west, 2 and 3 to the east, and the control group with clk_core
# near the centre
set lanes_west [concat msg_valid\[0\] [fdt_bus msg_data 0 127] msg_valid\[1\] [fdt_bus msg_data 128 255]]
set lanes_east [concat msg_valid\[2\] [fdt_bus msg_data 256 383] msg_valid\[3\] [fdt_bus msg_data 384 511]]
set control_west [concat [fdt_bus scan_in 0 3] scan_en test_mode core_rst_n div_sync cfg_enable [fdt_bus cfg_stat_sel 0 3]]
set control_east [concat half_phase [fdt_bus stat_data 0 31] [fdt_bus scan_out 0 3]]
set north [concat $lanes_west $control_west {{} {}} clk_core {{} {}} $control_east $lanes_east]
fdt_place_row $north north

# Every port must have been named above
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 902 "port [$bterm getName] has no place in the pin plan"
  }
}
