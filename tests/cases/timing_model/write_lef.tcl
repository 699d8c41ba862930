set out $::env(CASE_OUT)
read_db $out/part/results/asap7/divided_part/base/4_cts.odb
file mkdir $out/views
write_abstract_lef -bloat_occupied_layers $out/views/divided_part.lef
