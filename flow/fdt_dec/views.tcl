source $::env(SCRIPTS_DIR)/load.tcl

# The flow runs this script once a corner, with CORNERS naming that corner alone, because with
# several loaded every view gets the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set view_dir $::env(FDT_VIEW_DIR)
file mkdir $view_dir
# FDT_VIEW_STAGE names an earlier database with its tree built, such as 4_cts, for views that
# the top's tree can be built on before the partition is routed; its wires are then estimated
# from the placement.
set stage 6_final
if {[info exists ::env(FDT_VIEW_STAGE)] && $::env(FDT_VIEW_STAGE) ne ""} {
  set stage $::env(FDT_VIEW_STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# CONSTRAINTS
# Functional mode against the built tree, without the driving cell on the inputs, which
# write_timing_model would otherwise count into every arc and so hide hold at the top.
set ::clock_tree_built 1
set ::FDT_MODE func
set ::FDT_VIEW 1
read_sdc $::env(FDT_SDC)
set_propagated_clock [all_clocks]

# The top's tree gives the latency up to the pin, so none is counted here.
set_clock_latency -source 0 [all_clocks]
if {$stage ne "6_final"} {
  estimate_parasitics -placement
}

# VIEWS
write_timing_model -scene $corner $view_dir/fdt_dec_$corner.lib
if {$corner eq "slow"} {
  source $::env(FDT_ROOT)/flow/scripts/partition_lef.tcl
  fdt_write_partition_lef $view_dir/fdt_dec.lef
  write_verilog $view_dir/fdt_dec.v -remove_cells [find_physical_only_masters]
}
