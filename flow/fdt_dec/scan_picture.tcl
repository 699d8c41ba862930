# Scan hops of a database with its tree built, drawn from each flop to the next: grey within one
# leaf, blue to another leaf of the same clock gate, red to another clock gate
read_db $::env(FDT_PICTURE_DB)
set block [ord::get_db_block]

source [file join [file dirname [info script]] ../scripts/scan_clock.tcl]
source [file join [file dirname [info script]] ../scripts/picture_shapes.tcl]

set die [$block getDieArea]
set scale 6.0
set width [expr {int([ord::dbu_to_microns [$die dx]] * $scale)}]
set height [expr {int([ord::dbu_to_microns [$die dy]] * $scale)}]

# HOPS BY KIND
# Each scan input is traced back through buffers to the flop that feeds it.
set lines {same {} leaf {} gate {}}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set cell [scan_driver [[$inst findITerm SI] getNet]]
  while {$cell ne "NULL" && ![regexp {^SDF[HL]x} [[$cell getMaster] getName]] && ![string match *_buffer [$cell getName]]} {
    set cell [scan_driver [[$cell findITerm A] getNet]]
  }
  if {$cell eq "NULL" || ![regexp {^SDF[HL]x} [[$cell getMaster] getName]]} {
    continue
  }
  set here_leaf [scan_driver [[$inst findITerm CLK] getNet]]
  set there_leaf [scan_driver [[$cell findITerm CLK] getNet]]
  if {[scan_gate $inst] ne [scan_gate $cell]} {
    set kind gate
  } elseif {$here_leaf ne $there_leaf} {
    set kind leaf
  } else {
    set kind same
  }
  dict lappend lines $kind "line [picture_point $cell $scale $height] [picture_point $inst $scale $height]"
}

set handle [open $::env(FDT_PICTURE_OUT) w]
puts $handle "viewbox 0 0 $width $height"
puts $handle "fill white rectangle 0,0 $width,$height"
puts $handle "fill none stroke black stroke-width 1 rectangle 0,0 [expr {$width - 1}],[expr {$height - 1}]"
foreach {kind colour} {same #a0a0a0 leaf #2050d0 gate #e02020} {
  puts $handle "stroke $colour stroke-width 1"
  foreach line [dict get $lines $kind] {
    puts $handle $line
  }
}
close $handle
utl::info FLW 934 "[llength [dict get $lines same]] hops within a leaf, [llength [dict get $lines leaf]] to another leaf, [llength [dict get $lines gate]] to another clock gate"
