set case_dir [file dirname [file normalize [info script]]]
set out $::env(CASE_OUT)
source $case_dir/libraries.tcl
read_db $out/part/results/asap7/divided_part/base/4_cts.odb
source $platform/setRC.tcl
file mkdir $out/views
estimate_parasitics -placement -spef_file $out/views/divided_part.spef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/views/divided_part.v
