# MVG corners of a database box, with y counted down from the top of the picture
proc picture_box {box scale height} {
  set x0 [expr {[ord::dbu_to_microns [$box xMin]] * $scale}]
  set x1 [expr {[ord::dbu_to_microns [$box xMax]] * $scale}]
  set y0 [expr {$height - [ord::dbu_to_microns [$box yMax]] * $scale}]
  set y1 [expr {$height - [ord::dbu_to_microns [$box yMin]] * $scale}]
  return [format "%.1f,%.1f %.1f,%.1f" $x0 $y0 $x1 $y1]
}

# MVG point at the centre of an instance
proc picture_point {inst scale height} {
  set box [$inst getBBox]
  set x [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] * $scale}]
  set y [expr {$height - [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] * $scale}]
  return [format "%.1f,%.1f" $x $y]
}
