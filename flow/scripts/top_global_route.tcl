# GLOBAL ROUTE OF THE TOP
# The flow's own global route step ends with an incremental route for power recovery that
# does not take -allow_congestion and so stops on the overflow that the main route left in
# place (GRT-0116, run top-20). This session makes the main route with the flow's arguments,
# repairs against it, and writes the guides and the database that detailed route reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE

set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$additional_args
log_cmd global_route -congestion_report_file $::global_route_congestion_report {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR WITH GLOBAL ROUTES
# The flow's own repair at this stage ends each round with an incremental route that stops on
# the overflow (GRT-0116), so the rounds run here with the overflow allowed. Setup alone, since
# this session holds the slow corner. Without it, 20,725 pins broke the slew limit at sign-off
# on long routes around the overflow (run top-21).
proc reroute_changed {report} {
  log_cmd global_route -start_incremental
  log_cmd detailed_placement
  log_cmd global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/$report
}

if {$::env(FDT_GRT_REPAIR)} {
  set_dont_use $::env(DONT_USE_CELLS)
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  repair_design_helper
  reroute_changed congestion_post_repair_design.rpt

  # The bound holds only within one endpoint (flow/fdt_top/config.mk), so the repair works on
  # the worst endpoint alone.
  estimate_parasitics -global_routing
  set ::env(TNS_END_PERCENT) 0
  repair_timing_helper -setup -max_iterations $::env(FDT_SETUP_MAX_ITERATIONS)
  reroute_changed congestion_post_repair_timing.rpt

  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
