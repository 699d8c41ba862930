# The flat check sets this before reading the file, with the partition's netlist linked in.
if {![info exists ::case_flat]} {
  set ::case_flat 0
}

# CLOCKS
create_clock -name clk_core -period 888.8 [get_ports clk_core]
set_clock_uncertainty -setup 26.7 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set divider_outputs [get_pins u_half_div.u_clk_mux.u_ao/Y]
if {$::case_flat} {
  lappend divider_outputs {*}[get_pins u_part/u_half_div.u_clk_mux.u_ao/Y]
}
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 $divider_outputs
set_clock_uncertainty -setup 53.4 [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks clk_half]

# TEST CONTROLS
set_case_analysis 0 [get_ports test_mode]

# PORTS
set_load 5 [all_outputs]
set inputs [get_ports {din[*] div_sync core_reset}]
set_input_delay -clock clk_core -max 500 $inputs
set_input_delay -clock clk_core -min 0 $inputs
set_output_delay -clock clk_core -max 500 [get_ports {core_out[*]}]
set_output_delay -clock clk_core -min 0 [get_ports {core_out[*]}]
set_output_delay -clock clk_half -max 500 [get_ports {rx_data[*]}]
set_output_delay -clock clk_half -min 0 [get_ports {rx_data[*]}]
