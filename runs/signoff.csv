name,figure,value
fdt_dec,bench_cycles,4421
fdt_dec,bench_ingress_gbps,72.007
fdt_dec,bench_messages_per_core_cycle,2
fdt_dec,cell_area_um2,5817.14
fdt_dec,core_area_um2,9056.4
fdt_dec,die_area_um2,9473.03
fdt_dec,excepted_endpoints,8
fdt_dec,exceptions,6
fdt_dec,hold_slack_ns,0.001854
fdt_dec,max_delays_ns,0.888
fdt_dec,period_ns,0.8888
fdt_dec,power_mw,18.2127
fdt_dec,setup_slack_ns,6.9e-05
fdt_dec,synth_cells,24335
fdt_dec,timed_endpoints,39106
fdt_dec,wire_length_um,233733
