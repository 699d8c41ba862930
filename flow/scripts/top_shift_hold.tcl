source $::env(SCRIPTS_DIR)/load.tcl

# LIBRARIES
source [file join [file dirname [info script]] shift_session.tcl]
read_shift_libraries $::env(OBJECTS_DIR)/shift_lib

# SCAN SHIFT CONSTRAINTS
# The flow's repairs time the functional clocks, where a scan hop sees the divided clocks'
# taps; in shift every register takes clk_core through the divider muxes, so the hops see the
# tree's whole spread. Shift mode has no generated clock, so both corners share the session.
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set ::FDT_MODE shift
source $::env(FDT_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] hold_cells.tcl]
estimate_parasitics -global_routing

proc report_shift_hold {stage} {
  foreach corner $::env(CORNERS) {
    set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0]
    set worst [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : 0.0}]
    utl::info FLW 971 [format "shift hold %s, %s: worst %.1f ps, %d endpoints missing" \
      $stage $corner $worst [llength $ends]]
  }
}
report_shift_hold "before repair"
global_route -start_incremental

# SHIFT CLOCK BALANCE
# In shift each clock mux passes clk_core from its test input, ahead of the divider register's
# clock-to-output, so the divided trees ran 38.4 ps (clk_half) and 12.3 ps (clk_qtr) early at FF
# on a tree without matching delay there (run top-34). The tree stage now puts that delay on
# each test input (top_clock_repair.tcl), and this session reports the two inputs' arrivals.
set block [ord::get_db_block]
foreach mux_name $::env(FDT_CLOCK_MUXES) {
  utl::info FLW 990 [format "%s: test clock input at %.1f ps, functional input at %.1f ps" $mux_name \
    [get_property [get_pins $mux_name/A1] arrival_max_rise] [get_property [get_pins $mux_name/B1] arrival_max_rise]]
}

# REPAIR
# The margin is the flow's hold margin. At 10 ps on top-34's routes, after the functional
# repair at 2 ps, it took 3,051 endpoints, most of them functional D pins whose setup at SS this
# session does not see. What the detailed route moves is repaired on the routed database.
set enables [protect_gate_enables $block]

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40 -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_shift_hold.rpt
foreach enable $enables {
  $enable setDoNotTouch 0
}

estimate_parasitics -global_routing
report_shift_hold "after repair"

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
