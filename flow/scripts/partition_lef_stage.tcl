# Writes the partition's LEF for the top (partition_lef.tcl) from one stage's database of the
# partition's flow: FDT_LEF_STAGE names the stage (such as 2_floorplan), FDT_LEF_OUT the file.
read_db $::env(RESULTS_DIR)/$::env(FDT_LEF_STAGE).odb
source $::env(FDT_ROOT)/flow/scripts/partition_lef.tcl
fdt_write_partition_lef $::env(FDT_LEF_OUT)
