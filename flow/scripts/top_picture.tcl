# Writes an ImageMagick MVG picture of the top from $::env(PICTURE_DB): macros and partitions
# as outlines, registers in the colour of their unit (each bank column its own), logic that
# synthesis left without a unit name in black and flow buffers in grey.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set scale 3.0
set width [expr {int([ord::dbu_to_microns [$die dx]] * $scale)}]
set height [expr {int([ord::dbu_to_microns [$die dy]] * $scale)}]
set legend_width 200

source [file join [file dirname [info script]] picture_shapes.tcl]

# UNITS
set bank_colours {#1f77b4 #ff7f0e #2ca02c #d62728 #9467bd #8c564b #e377c2 #17becf}
set legend [list "bank column 0 to 7" [lindex $bank_colours 0] \
  "group stage" #bcbd22 "drain and age order" #393b79 "capture" #98df8a \
  "receive, counters, trigger" #c49c94 \
  "register block" #f7b6d2 "clock root" #ff0000 "logic (synthesis names)" #000000 \
  "flow buffers" #a0a0a0]

proc unit_colour {name} {
  upvar #0 bank_colours bank_colours
  if {[regexp {^u_link\d\.u_tracker\.gen_bank\\?\[(\d)} $name -> bank]} {
    return [lindex $bank_colours $bank]
  }
  foreach {pattern colour} {
    u_link?.u_tracker.u_group* #bcbd22
    u_link?.u_tracker.u_drain* #393b79
    u_link?.u_tracker.u_age* #393b79
    u_link?.u_capture* #98df8a
    u_link?.* #c49c94
    u_regs.* #f7b6d2
    u_half_div.* #ff0000
    u_qtr_div.* #ff0000
  } {
    if {[string match $pattern $name]} {
      return $colour
    }
  }
  if {[regexp {^_\d+_$} $name]} {
    return #000000
  }
  return #a0a0a0
}

set handle [open $::env(PICTURE_OUT) w]
puts $handle "viewbox 0 0 [expr {$width + $legend_width}] $height"
puts $handle "fill white rectangle 0,0 [expr {$width + $legend_width}],$height"
puts $handle "fill #f0f0f0 rectangle [picture_box [$block getCoreArea] $scale $height]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $handle "fill none stroke #404040 stroke-width 1 rectangle [picture_box [$inst getBBox] $scale $height]"
    puts $handle "stroke none"
    continue
  }
  if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  puts $handle "fill [unit_colour [$inst getName]] rectangle [picture_box [$inst getBBox] $scale $height]"
}

# LEGEND
set row 20
puts $handle "font 'DejaVu-Sans'"
puts $handle "font-size 12"
foreach {label colour} $legend {
  puts $handle "fill $colour rectangle [expr {$width + 10}],[expr {$row - 10}] [expr {$width + 22}],[expr {$row + 2}]"
  puts $handle "fill black text [expr {$width + 28}],$row '$label'"
  incr row 18
}
close $handle
