source [file join [file dirname [info script]] ../checks/flat_session.tcl]
source [file join [file dirname [info script]] table.tcl]
set output [argument HANDOFF_OUT]
set run [argument HANDOFF_RUN]
if {$mode ne "func" || $clocks ne "propagated"} {
    fail_now "insertion delays are read in func mode with propagated clocks"
}

# PORT GROUPS
# Inputs are read at the registers that capture them, outputs at the registers that launch them.
if {$level eq "fdt_top"} {
    set groups {}
    foreach k {0 1 2 3} {
        lappend groups [list "flit$k" in [get_ports [list flit${k}_valid flit${k}_data* flit${k}_sb*]]]
    }
    foreach j {0 1} {
        lappend groups [list "rec${j}_valid, rec${j}_data" out [get_ports [list rec${j}_valid rec${j}_data*]]]
        lappend groups [list "rec${j}_ready" in [get_ports rec${j}_ready]]
    }
} else {
    set groups [list [list flit in [get_ports {flit_valid flit_data* flit_sb*}]] \
                    [list "msg_valid, msg_data" out [get_ports {msg_valid* msg_data*}]]]
}

# Late arrival of the active edge at a register's clock pin, and the clock. A port that
# enables a clock gate (rec*_ready) is read at the gate's clock pin.
proc register_latency {pin} {
    set cell [get_cells -of_objects $pin]
    set clock_pins [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    if {![llength $clock_pins] && [string match ICG* [get_property $cell ref_name]]} {
        set clock_pins [get_pins -quiet [get_full_name $cell]/CLK]
    }
    if {[llength $clock_pins] != 1} {
        fail_now "[get_full_name $cell] has [llength $clock_pins] clock pins"
    }
    set clock_pin [lindex $clock_pins 0]
    set pin_clocks [get_property $clock_pin clocks]
    if {[llength $pin_clocks] != 1} {
        fail_now "[get_full_name $clock_pin] is reached by [llength $pin_clocks] clocks"
    }
    set clock [lindex $pin_clocks 0]
    if {[regexp {^(DFFL|SDFL)} [get_property $cell ref_name]]} {
        set late [expr {[get_property $clock_pin arrival_max_fall] - [get_property $clock period] / 2.0}]
    } else {
        set late [get_property $clock_pin arrival_max_rise]
    }
    return [list [get_full_name $clock_pin] [get_property $clock name] $late]
}

set rows {}
foreach group $groups {
    lassign $group label direction ports
    if {![llength $ports]} {
        fail_now "no port of $label"
    }
    if {$direction eq "in"} {
        set ends [find_timing_paths -from $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
        set pins [lmap end $ends {get_property $end endpoint}]
    } else {
        set ends [find_timing_paths -to $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
        set pins [lmap end $ends {get_property $end startpoint}]
    }
    set latencies {}
    set seen {}
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        lassign [register_latency $pin] clock_pin clock late
        if {[dict exists $seen $clock_pin]} continue
        dict set seen $clock_pin 1
        dict lappend latencies $clock $late
    }
    if {![dict size $latencies]} {
        fail_now "no register behind the ports of $label"
    }
    dict for {clock values} $latencies {
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend rows [list $label $clock [llength $values] $low $high $mean]
    }
}

# TABLE
# A neighbour's register on one of these paths keeps within 100 ps of every register here,
# the skew across the hierarchy that the specification allows.
set title "Insertion delays of $level at $corner"
set handle [open $output w]
puts $handle "$title\n[string repeat - [string length $title]]\n"
puts $handle "Written by scripts/handoff/insertion.tcl from [string map [list $root/ {}] $netlist] and its parasitics ($run). Latencies\
are late arrivals of the active edge in ps, from the block's clk_core pin to the clock pins of the\
port registers, with propagated clocks and the 5% derates. A neighbour balances its own port registers\
to the mean and keeps them within the window.\n"
set shown {}
foreach row $rows {
    lassign $row label clock count low high mean
    set window [expr {$high - $low > 200.0 ? "none, spread over 200" : [format "%.1f to %.1f" [expr {$high - 100.0}] [expr {$low + 100.0}]]}]
    lappend shown [list $label $clock $count [format %.1f $low] [format %.1f $high] [format %.1f $mean] \
        [format %.1f [expr {$high - $low}]] $window]
}
puts $handle [join [rst_table {ports clock registers min max mean spread window} $shown] "\n"]
close $handle
puts "HANDOFF INSERTION WRITTEN: [llength $rows] rows, $output"
exit 0
