# Port, repair and scan buffers added since the grid was built get their supplies here.
global_connect

# UTILIZATION
# All placed cells, taps included, over the core area
set block [ord::get_db_block]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
utl::info FLW 940 [format "placed cell area %.1f um2, core %.1f um2, utilization %.1f%%" $cell_area $core_area [expr {100.0 * $cell_area / $core_area}]]
