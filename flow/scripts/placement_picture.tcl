# Writes $picture as ImageMagick MVG: each cell filled in the colour of its top-level unit,
# cells that the flow added in grey, and a legend.
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {[info exists ::env(PICTURE_SCALE)] ? $::env(PICTURE_SCALE) : 8.0}]
set width [expr {int([ord::dbu_to_microns [$die dx]] * $scale)}]
set height [expr {int([ord::dbu_to_microns [$die dy]] * $scale)}]
set legend_width 220
set palette {#1f77b4 #ff7f0e #2ca02c #d62728 #9467bd #8c564b #e377c2 #bcbd22 #17becf #aec7e8 #ffbb78
  #98df8a #ff9896 #c5b0d5 #c49c94 #f7b6d2 #dbdb8d #9edae5 #393b79 #637939}

source [file join [file dirname [info script]] picture_shapes.tcl]

set colours {}
set handle [open $picture w]
puts $handle "viewbox 0 0 [expr {$width + $legend_width}] $height"
puts $handle "fill white rectangle 0,0 [expr {$width + $legend_width}],$height"
puts $handle "fill #f0f0f0 rectangle [picture_box [$block getCoreArea] $scale $height]"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} {
    set colour #404040
  } elseif {[regexp {^(u_[a-z_0-9]+)(\.|$)} $name -> unit]} {
    if {![dict exists $colours $unit]} {
      dict set colours $unit [lindex $palette [expr {[dict size $colours] % [llength $palette]}]]
    }
    set colour [dict get $colours $unit]
  } elseif {[string match *_buffer $name] || [regexp {^(input|output|rebuffer|split|wire|max_|place|hold)} $name]} {
    set colour #a0a0a0
  } else {
    set colour #000000
  }
  puts $handle "fill $colour rectangle [picture_box [$inst getBBox] $scale $height]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $handle "fill #ff0000 rectangle [picture_box $box $scale $height]"
    }
  }
}

# LEGEND
set row 20
puts $handle "font 'DejaVu-Sans'"
puts $handle "font-size 14"
foreach {label colour} [concat $colours {"logic (synthesis names)" #000000 "flow buffers" #a0a0a0 "taps" #404040}] {
  puts $handle "fill $colour rectangle [expr {$width + 10}],[expr {$row - 10}] [expr {$width + 22}],[expr {$row + 2}]"
  puts $handle "fill black text [expr {$width + 28}],$row '$label'"
  incr row 20
}
close $handle
