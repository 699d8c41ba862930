# The view sessions set these two before reading the file; the flow takes the defaults.
if {![info exists ::case_divided_clock]} {
  set ::case_divided_clock 1
}
if {![info exists ::case_test_mode]} {
  set ::case_test_mode 0
}

# CLOCKS
create_clock -name clk_core -period 888.8 [get_ports clk_core]
set_clock_uncertainty -setup 26.7 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {$::case_divided_clock} {
  create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 \
      [get_pins u_half_div.u_clk_mux.u_ao/Y]
  set_clock_uncertainty -setup 53.4 [get_clocks clk_half]
  set_clock_uncertainty -hold 8 [get_clocks clk_half]
}

# TEST CONTROLS
set_case_analysis $::case_test_mode [get_ports test_mode]

# CORE PORTS
set_load 5 [all_outputs]
set inputs [get_ports {din[*] div_sync core_reset}]
set_input_delay -clock clk_core -max 500 $inputs
set_input_delay -clock clk_core -min 0 $inputs
set_output_delay -clock clk_core -max 500 [get_ports {core_out[*] half_phase}]
set_output_delay -clock clk_core -min 0 [get_ports {core_out[*] half_phase}]

# MESSAGE PORTS
# Without clk_half the messages are constrained on clk_core, so that the ports keep a
# reference clock in every variant.
if {$::case_divided_clock} {
  set_output_delay -clock clk_half -max 1420 [get_ports {msg_data[*]}]
  set_output_delay -clock clk_half -min 0 [get_ports {msg_data[*]}]
} else {
  set_output_delay -clock clk_core -max 500 [get_ports {msg_data[*]}]
  set_output_delay -clock clk_core -min 0 [get_ports {msg_data[*]}]
}
