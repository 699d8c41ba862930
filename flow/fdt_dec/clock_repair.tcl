set block [ord::get_db_block]
set root_net [[$block findBTerm clk_core] getNet]
set mux [$block findInst u_half_div.u_clk_mux.u_ao]
set inverter [fdt_driver [[$mux findITerm B1] getNet]]
set divider [fdt_driver [[$inverter findITerm A] getNet]]

source $::env(FDT_FLOW)/scripts/clock_taps.tcl

# DIVIDER TAPS
# The tree builder clocks the /2 register like any leaf, which puts every clk_half register a
# whole clk_core insertion behind the clk_core registers. The register and the clock mux's test
# input are therefore taken from the trunk, each at the point whose arrival brings the clk_half
# registers to the mean of the clk_core registers at the slow corner, the register for the
# functional mode, and the mux input for scan shift, where clk_core passes the mux.
set ::clock_tree_built 1
source $::env(FDT_SDC)
set_propagated_clock [all_clocks]

foreach iterm [list [$divider findITerm CLK] [$mux findITerm A1]] {
  $iterm disconnect
  $iterm connect $root_net
}
set offset [expr {[tap_mean clk_core] - [tap_mean clk_half]}]
tap_retap [$divider findITerm CLK] $offset 20

set_case_analysis 1 [get_ports test_mode]
set offset [expr {[tap_mean clk_core] - [tap_mean clk_half]}]
tap_retap [$mux findITerm A1] $offset 20
set_case_analysis 0 [get_ports test_mode]

utl::info FLW 914 [format "mean slow-corner insertion %.1f ps on clk_core, %.1f ps on clk_half" \
  [tap_mean clk_core] [tap_mean clk_half]]

# SCAN ORDER
source $::env(FDT_FLOW)/scripts/scan_order.tcl

# SETUP REPAIR
# This session holds the slow corner alone, since with both loaded OpenSTA gives the divided
# clock the other corner's delay up to the divider. Hold is repaired at the fast corner in a
# session of its own (hold_repair.tcl). The constraints are read again against the final tree,
# so that the port delays count from the registers' mean clock arrival.
source $::env(FDT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
