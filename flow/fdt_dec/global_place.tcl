# SOUTH STRIP
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# PORT BUFFER ON TEST_MODE
# buffer_ports leaves out inputs under case analysis, and test_mode switches in the tester.
set bterm [[ord::get_db_block] findBTerm test_mode]
set box [[lindex [$bterm getBPins] 0] getBBox]
set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set y [expr {[ord::dbu_to_microns [$box yMin]] - 1.0}]
insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell $::env(FDT_SCAN_BUFFER) \
  -location [list $x $y] -buffer_name test_mode_buffer -net_name test_mode_buffered

# SCAN CHAINS
source $::env(FDT_FLOW)/scripts/scan_stitch.tcl
