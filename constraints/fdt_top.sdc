source /opt/signoff/sdc.tcl

# MODE
# Sign-off reads func and shift. The flow times flow, which is func with scan_en free.
if {[info exists ::FDT_MODE]} {
    set sdc_mode $::FDT_MODE
} elseif {[info exists ::env(FDT_MODE)]} {
    set sdc_mode $::env(FDT_MODE)
} else {
    set sdc_mode func
}
if {$sdc_mode ni {func shift flow}} {
    error "FDT_MODE is $sdc_mode, expected func, shift or flow"
}

# CLOCKS
if {$sdc_mode eq "shift"} {
    create_clock -name clk_core -period 10000 [get_ports clk_core]
    set core_family [get_clocks clk_core]
} else {
    create_clock -name clk_core -period 888.8 [get_ports clk_core]

    # The divided clocks are defined on the clock mux outputs, after the divider
    # registers, so that their latency runs through the register's clock-to-output. The
    # tree builder clones a mux whose sinks lie far apart (clone_1_u_qtr_div..., run top-20),
    # and each copy carries the same clock.
    create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 \
        [get_pins *u_half_div.u_clk_mux.u_ao/Y]
    create_generated_clock -name clk_qtr -source [get_ports clk_core] -divide_by 4 \
        [get_pins *u_qtr_div.u_clk_mux.u_ao/Y]
    set core_family [get_clocks {clk_core clk_half clk_qtr}]
}
create_clock -name pclk -period 10000 [get_ports pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# UNCERTAINTY
set_clock_uncertainty -hold 8 [all_clocks]
if {$sdc_mode eq "shift"} {
    set_clock_uncertainty -setup 300 [all_clocks]
} else {
    set_clock_uncertainty -setup 26.7 [get_clocks clk_core]
    set_clock_uncertainty -setup 53.4 [get_clocks clk_half]
    set_clock_uncertainty -setup 106.7 [get_clocks clk_qtr]
    set_clock_uncertainty -setup 300 [get_clocks pclk]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their delays carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# MODES
if {$sdc_mode eq "shift"} {
    # Shift: the divider muxes pass clk_core and every scan flop takes its scan input.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Functional: the divider muxes pass the divided clocks.
    set_case_analysis 0 [get_ports test_mode]
}
if {$sdc_mode eq "func"} {
    # Functional: scan_en is static at 0, so the scan muxes pass the functional data.
    set_case_analysis 0 [get_ports scan_en]
}

# PORT LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT GROUPS
set reset_ports [get_ports {core_rst_n presetn}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set record_inputs [get_ports {rec0_ready rec1_ready}]
set record_outputs [get_ports {rec0_valid rec0_data* rec1_valid rec1_data*}]
set pclk_scan_in [get_ports {scan_in[22]}]
set pclk_scan_out [get_ports {scan_out[22]}]

set core_inputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "input"} continue
    if {$name in {clk_core pclk core_rst_n presetn scan_in[22]}} continue
    if {[string match apb_* $name] || [string match rec*_ready $name]} continue
    lappend core_inputs $port
}
set core_outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "output"} continue
    if {$name eq "scan_out\[22\]"} continue
    if {[string match apb_* $name] || [string match rec* $name]} continue
    lappend core_outputs $port
}

if {$sdc_mode eq "shift"} {
    # SCAN SHIFT PORTS
    set core_clock [at_mean_arrival clk_core]
    set pclk_clock [at_mean_arrival pclk]
    set_input_delay -max 4000 {*}$core_clock [concat $core_inputs $record_inputs]
    set_input_delay -min 0 {*}$core_clock [concat $core_inputs $record_inputs]
    set_output_delay -max 4000 {*}$core_clock [concat $core_outputs $record_outputs]
    set_output_delay -min 0 {*}$core_clock [concat $core_outputs $record_outputs]
    set_input_delay -max 4000 {*}$pclk_clock [concat $apb_inputs $pclk_scan_in]
    set_input_delay -min 0 {*}$pclk_clock [concat $apb_inputs $pclk_scan_in]
    set_output_delay -max 4000 {*}$pclk_clock [concat $apb_outputs $pclk_scan_out]
    set_output_delay -min 0 {*}$pclk_clock [concat $apb_outputs $pclk_scan_out]
} else {
    # SOUTH FLIT PORTS, STROBE, TRIGGER AND SCAN ON CLK_CORE
    set core_clock [at_mean_arrival clk_core]
    set_input_delay -max 440 {*}$core_clock $core_inputs
    set_input_delay -min 0 {*}$core_clock $core_inputs
    set_output_delay -max 440 {*}$core_clock $core_outputs
    set_output_delay -min 0 {*}$core_clock $core_outputs

    # NORTH RECORD PORTS ON CLK_QTR
    set qtr_clock [at_mean_arrival clk_qtr]
    set_input_delay -max 1600 {*}$qtr_clock $record_inputs
    set_input_delay -min 0 {*}$qtr_clock $record_inputs
    set_output_delay -max 1420 {*}$qtr_clock $record_outputs
    set_output_delay -min 0 {*}$qtr_clock $record_outputs

    # WEST APB AND PCLK SCAN CHAIN
    set pclk_clock [at_mean_arrival pclk]
    set_input_delay -max 5000 {*}$pclk_clock $apb_inputs
    set_input_delay -min 0 {*}$pclk_clock $apb_inputs
    set_output_delay -max 5000 {*}$pclk_clock $apb_outputs
    set_output_delay -min 0 {*}$pclk_clock $apb_outputs
    set_input_delay -max 440 {*}$pclk_clock $pclk_scan_in
    set_input_delay -min 0 {*}$pclk_clock $pclk_scan_in
    set_output_delay -max 440 {*}$pclk_clock $pclk_scan_out
    set_output_delay -min 0 {*}$pclk_clock $pclk_scan_out
}

# CROSSINGS BETWEEN PCLK AND THE CORE FAMILY
# Configuration, commands and status cross as held data qualified by toggles through
# two-stage synchronizers. Only the spread of the held bits matters, so it is bounded
# to one core cycle with the clock latencies left out.
set_max_delay 888 -ignore_clock_latency -from [get_clocks pclk] -to $core_family
set_max_delay 888 -ignore_clock_latency -from $core_family -to [get_clocks pclk]

# The clocks are unrelated, so no hold relation exists between them, and the
# synchronizers take the toggles at any phase.
set_false_path -hold -from [get_clocks pclk] -to $core_family
set_false_path -hold -from $core_family -to [get_clocks pclk]

# SCAN ENABLE IN THE FLOW
if {$sdc_mode eq "flow"} {
    # scan_en is left free in the flow so that the scan paths get hold repair at the
    # functional clocks. It switches only in shift, at 100 MHz, where sign-off times it,
    # so its setup to the 24,000 scan enable pins is not held to the core period here.
    set_false_path -setup -from [get_ports scan_en]
}

# SCAN PORTS OUTSIDE SHIFT
# Scan flops come with the layout, so the synthesized netlist has no path here.
set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*"]
if {$sdc_mode ne "shift" && [llength $scan_flops]} {
    # A scan flop passes its scan input only while scan_en is 1, which the functional mode
    # excludes, so no value on scan_in reaches a register there. The Liberty of the scan flops
    # keeps a setup check on SI without a condition, which put a west pin against the first
    # flop of a chain across the die (run top-09). scan_out is read only in shift (integration
    # notes). Both keep their hold checks, and the shift mode times them in full.
    set_false_path -setup -from [get_ports scan_in*]
    set_false_path -setup -to [get_ports scan_out*]

    # The same holds for the scan inputs inside the chains. The shift repair delays a chain's
    # hop between two clock branches, and the functional mode then timed that delay against the
    # core period: one scan input of a capture FIFO's falling-edge SRAM input register at -86.5 ps
    # (run top-35). Shift times these inputs' setup in full at its own period. In the
    # functional mode the constraints refuse any scan flop whose scan enable is not held at 0.
    if {$sdc_mode eq "func"} {
        set enabled {}
        foreach pin [get_pins -of_objects $scan_flops -filter "name == SE"] {
            if {[sta::pin_sim_logic_value $pin] ne "0"} {
                lappend enabled [get_full_name $pin]
            }
        }
        if {[llength $enabled]} {
            error "scan inputs outside shift: [llength $enabled] scan enables not held at 0 by scan_en, first [lindex $enabled 0]"
        }
    }
    set_false_path -setup -to [get_pins -of_objects $scan_flops -filter "name == SI"]
}

# CAPTURE FIFO WRITE SLOT
if {$sdc_mode ne "shift"} {
    # The registers are found from the SRAM pins, since synthesis merges equal ones.
    set fifo_slot_pins [dict create]
    set macro_inputs 0
    foreach macro [get_cells -hierarchical -quiet -filter "ref_name == fakeram7_256x256"] {
        foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
            if {[get_property $pin name] eq "clk"} continue
            incr macro_inputs

            # back through the inverter behind a QN output and any repeaters
            set data {}
            set load $pin
            for {set hop 0} {$hop < 8 && $data eq ""} {incr hop} {
                set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $load] -filter "direction == output"]
                if {[llength $driver] != 1} break
                set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
                foreach cell_pin $inputs {
                    if {[get_property $cell_pin name] eq "D"} {
                        set data $cell_pin
                    }
                }
                if {[llength $inputs] != 1} break
                set load [lindex $inputs 0]
            }
            if {$data eq ""} {
                error "capture FIFO write slot: [get_full_name $pin] is not driven by a register"
            }
            dict set fifo_slot_pins [get_full_name $data] $data
        }
    }
    if {$macro_inputs != 2 * 2 * (1 + 1 + 8 + 256)} {
        error "capture FIFO write slot: $macro_inputs SRAM input pins, expected 1064"
    }

    # The exception names the falling edge of clk_half, so it must capture at these registers
    # alone. Named by their pins, it lost them where the flow rebuilds each register as a scan
    # flop after floorplan, and stood from then on for every path from clk_core (run top-34).
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ DFFL* || ref_name =~ SDFL*"] {
        set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
        set data_pin [get_pins -quiet -of_objects $cell -filter "name == D"]
        if {$clock_pin eq "" || $data_pin eq ""} continue
        foreach clock [get_property $clock_pin clocks] {
            if {[get_property $clock name] eq "clk_half" && ![dict exists $fifo_slot_pins [get_full_name $data_pin]]} {
                error "capture FIFO write slot: [get_full_name $cell] takes clk_half's falling edge but feeds no SRAM"
            }
        }
    }

    # The falling-edge SRAM input registers sample at a core edge where nothing they use
    # changes, since the FIFO's requests load only where clk_half rises and a finished packer
    # bank holds its word until written. A monitor bound into each FIFO asserts this at every
    # falling clk_half edge in every bench test (tb/fdt_fifo_slot_monitor.sv), so the zero-cycle
    # hold check moves to the next core edge.
    set_multicycle_path -hold 1 -start -from [get_clocks clk_core] -fall_to [get_clocks clk_half]
}

# ASYNCHRONOUS RESETS
# core_rst_n and presetn go only to the reset synchronizers of each level, which
# assert at once and release on clk_core or pclk. Assertion is bounded to one core
# cycle so that every level enters reset in the same cycle.
set_max_delay 888 -ignore_clock_latency -from $reset_ports

# The synchronizers release the reset, so hold at their asynchronous pins has no
# edge to refer to.
set_false_path -hold -from $reset_ports
