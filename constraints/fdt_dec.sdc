# MODE
# FDT_MODE is func or shift, as a Tcl variable or in the environment. flow is func as the layout
# flow sees it, with the scan enable free and unclocked, so that its tree is buffered like any
# other net and the scan-in paths are repaired for hold.
if {[info exists ::FDT_MODE]} {
  set FDT_MODE $::FDT_MODE
} elseif {[info exists ::env(FDT_MODE)]} {
  set FDT_MODE $::env(FDT_MODE)
} else {
  set FDT_MODE func
}
if {$FDT_MODE ni {func shift flow}} {
  error "FDT_MODE must be func, shift or flow, not '$FDT_MODE'"
}

set clk_core_port [get_ports clk_core]

# CLOCKS
if {$FDT_MODE ne "shift"} {
  create_clock -name clk_core -period 888.8 $clk_core_port
  set_clock_uncertainty -setup 26.7 [get_clocks clk_core]
  set_clock_uncertainty -hold 8 [get_clocks clk_core]

  # The divided clock is defined on the clock mux output, not on the divider register, because
  # a generated clock on a register output crashes the tree builder.
  set half_mux_pin [get_pins u_half_div.u_clk_mux.u_ao/Y]
  create_generated_clock -name clk_half -source $clk_core_port -divide_by 2 $half_mux_pin
  set_clock_uncertainty -setup 53.4 [get_clocks clk_half]
  set_clock_uncertainty -hold 8 [get_clocks clk_half]
} else {
  create_clock -name clk_core -period 10000 $clk_core_port
  set_clock_uncertainty -setup 300 [get_clocks clk_core]
  set_clock_uncertainty -hold 8 [get_clocks clk_core]
}

# TEST CONTROLS
if {$FDT_MODE ne "shift"} {
  # Functional mode selects the divider output at the clock mux.
  set_case_analysis 0 [get_ports test_mode]
}
if {$FDT_MODE eq "func"} {
  # The scan enable is held at 0 in functional operation. Timed at the core clock, it would need
  # a tree to every scan flop within one period of a pin that the top feeds from its test pins.
  set_case_analysis 0 [get_ports scan_en]
}
if {$FDT_MODE eq "shift"} {
  # Scan shift bypasses the divider, so clk_core clocks every register through the mux.
  set_case_analysis 1 [get_ports test_mode]
  # Shift holds the scan enable, which also opens every clock gate.
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
# The timing views for the top are written with FDT_VIEW set and no driving cell, because
# write_timing_model counts the driving cell into every arc, which the top then counts twice.
if {![info exists ::FDT_VIEW] || !$::FDT_VIEW} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]

set flit_inputs [get_ports {flit_valid flit_data[*] flit_sb[*]}]
set control_inputs [get_ports {div_sync cfg_enable cfg_stat_sel[*] scan_in[*]}]
set core_outputs [get_ports {half_phase stat_data[*] scan_out[*]}]
set message_outputs [get_ports {msg_valid[*] msg_data[*]}]

if {$FDT_MODE ne "shift"} {
  set half_reference [at_mean_arrival clk_half]

  # Flit beats from the top's south pins through its buffer strip
  set_input_delay {*}$core_reference -max 500 $flit_inputs
  set_input_delay {*}$core_reference -min 0 $flit_inputs

  # Strobe, configuration and scan from the top's centre
  set_input_delay {*}$core_reference -max 500 $control_inputs
  set_input_delay {*}$core_reference -min 0 $control_inputs

  # Phase, statistics and scan to the top's centre
  set_output_delay {*}$core_reference -max 500 $core_outputs
  set_output_delay {*}$core_reference -min 0 $core_outputs

  # Message lanes to the top's clk_half receive registers. The top's flow has no arcs for
  # these outputs and cannot repair their hold, so the partition keeps 50 ps past its mean
  # clock for the top's receive clock arriving later than the partition's.
  set_output_delay {*}$half_reference -max 1120 $message_outputs
  set_output_delay {*}$half_reference -min -50 $message_outputs
} else {
  # Every port at the scan clock, from and to the top's test pins
  set shift_inputs [concat $flit_inputs $control_inputs]
  set shift_outputs [concat $core_outputs $message_outputs]
  set_input_delay {*}$core_reference -max 5000 $shift_inputs
  set_input_delay {*}$core_reference -min 0 $shift_inputs
  set_output_delay {*}$core_reference -max 5000 $shift_outputs
  set_output_delay {*}$core_reference -min 0 $core_outputs

  # Message lanes keep hold past the top's later receive clock, as in functional mode
  set_output_delay {*}$core_reference -min -90 $message_outputs
}

# RESET
# core_rst_n is asynchronous and reaches only the reset synchronizer. Its path is bounded to one
# core period without clock latency instead of a recovery check, since the synchronizer retimes
# the release.
set_max_delay -ignore_clock_latency 888 -from [get_ports core_rst_n]
# No removal check on core_rst_n, because the synchronizer's second stage absorbs a release
# that lands near the clock edge.
set_false_path -hold -from [get_ports core_rst_n]
