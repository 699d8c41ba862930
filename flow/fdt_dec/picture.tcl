source $::env(SCRIPTS_DIR)/load.tcl

# Cells of the routed partition by unit, before the filler cells, with the clock trunk on its
# double-spacing rule drawn over them in red
read_db $::env(RESULTS_DIR)/5_2_route.odb
set picture $::env(REPORTS_DIR)/fdt_dec_final.mvg
source $::env(FDT_FLOW)/scripts/placement_picture.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set scale 8.0
set height [expr {int([ord::dbu_to_microns [$die dy]] * $scale)}]

source $::env(FDT_FLOW)/scripts/picture_shapes.tcl

# Each trunk net as straight lines from its driver to its loads
set handle [open $picture a]
puts $handle "stroke #ff0000 stroke-width 1 stroke-opacity 0.5 fill none"
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getNonDefaultRule] eq "NULL" || $driver eq "NULL"} {
    continue
  }
  set from [picture_point [$driver getInst] $scale $height]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      puts $handle "line $from [picture_point [$iterm getInst] $scale $height]"
    }
  }
}
close $handle
