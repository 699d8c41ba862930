source $::env(SCRIPTS_DIR)/load.tcl

set database [expr {[info exists ::env(FDT_CHECK_ODB)] ? $::env(FDT_CHECK_ODB) : "3_place.odb"}]
set report $::env(REPORTS_DIR)/fdt_dec_place.rpt
set ::FDT_MODE func
set picture $::env(REPORTS_DIR)/fdt_dec_place.mvg

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $database]
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SETUP AT SS AND HOLD AT FF
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
set registers [all_registers]
foreach clock {clk_core clk_half} {
  report_checks -path_delay max -corner slow -from $registers -to [all_registers -clock $clock] \
    -fields {fanout cap slew} -digits 1 >> $report
}
report_checks -path_delay max -corner slow -from $registers -to $registers -group_path_count 30 \
  -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay max -corner slow -from [all_inputs] -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay max -corner slow -to [all_outputs] -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# CELLS
set block [ord::get_db_block]
set counts {}
set total 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour] && ![string match TAPCELL* [$master getName]]} {
    dict incr counts $flavour
    incr total
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set handle [open $report a]
puts $handle [format "cells %d (taps aside), by flavour %s, SLVT %.1f%%" $total $counts \
  [expr {100.0 * ([dict exists $counts SL] ? [dict get $counts SL] : 0) / $total}]]
puts $handle [format "placed cell area %.1f um2 over core %.1f um2: utilization %.1f%%" $cell_area $core_area \
  [expr {100.0 * $cell_area / $core_area}]]
close $handle

# CONGESTION
# A global route in this session only, for its overflow and map
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/fdt_dec_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $report

source $::env(FDT_FLOW)/scripts/placement_picture.tcl
