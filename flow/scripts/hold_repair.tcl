source $::env(SCRIPTS_DIR)/load.tcl

# HOLD REPAIR AT THE FAST CORNER
# The session holds both corners, so that repair sees setup at the slow corner where a hold
# buffer would cost it. Alone at FF it stacked six hold buffers on the capture buffer's head
# register ahead of a fork, and the FIFO write pointer behind it lost 117 ps of setup at SS (run
# top-34). With both corners in one session the divided clocks' latency is mixed, and on
# top-34's routes SS setup read 141 endpoints below zero against 26 alone (the same worst) and FF
# hold -9.1 ps against +1.2 ps alone, so the repair errs to the safe side at both. It repairs the
# tree's database with placement parasitics, and the globally routed one again with its routes.
set routed [expr {$::env(FDT_HOLD_STAGE) eq "5_1_grt"}]
load_design $::env(FDT_HOLD_STAGE).odb [expr {$routed ? "5_1_grt.sdc" : "4_cts.sdc"}]
set ::clock_tree_built 1
source $::env(FDT_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] hold_cells.tcl]
if {$routed} {
  estimate_parasitics -global_routing
  global_route -start_incremental
} else {
  estimate_parasitics -placement
}

# Each scan-in pin and each flit input needs a buffer or two, which is more than the default
# limit of a fifth of the cells.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -max_buffer_percent 40 -verbose
detailed_placement
check_placement -verbose
if {$routed} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_clock_skew -digits 1
report_worst_slack -min -digits 1
foreach clock {clk_core clk_half} {
  lassign [::clock_arrival::measure $clock] name pins means
  utl::info FLW 915 [format "mean fast-corner insertion %.1f ps on %s" [expr {[dict get $means fast] * 1e12}] $clock]
}

set output [expr {$routed ? "5_1_grt" : "4_cts"}]
orfs_write_db $::env(RESULTS_DIR)/$output.odb
orfs_write_sdc $::env(RESULTS_DIR)/$output.sdc
