proc fail_now {message} {
    puts "FAIL: $message"
    exit 1
}

proc argument {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_now "$name is not set"
    }
    return $::env($name)
}

proc existing_file {name} {
    set path [argument $name]
    if {![file isfile $path] || [file size $path] == 0} {
        fail_now "$name names no file or an empty one: $path"
    }
    return $path
}

set root [file normalize [file join [file dirname [info script]] ../..]]
set platform [argument FLOW_HOME]/platforms/asap7
set level [argument HANDOFF_LEVEL]
set corner [argument HANDOFF_CORNER]
set write [argument HANDOFF_WRITE]
set out [argument HANDOFF_OUT]
set database [existing_file HANDOFF_DB]
set parasitics [existing_file HANDOFF_SPEF]
if {$corner ni {SS TT FF}} {
    fail_now "HANDOFF_CORNER is '$corner', not SS, TT or FF"
}
if {$write ni {sdc model}} {
    fail_now "HANDOFF_WRITE is '$write', not sdc or model"
}
set mode [expr {$write eq "sdc" ? [argument HANDOFF_MODE] : "func"}]

# LIBRARIES OF THE ONE CORNER
# With several corners loaded, every view took the slow corner's clock-to-output.
suppress_message STA 1212
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {LVT RVT SLVT} {
    dict for {family release} $releases {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${release}.lib*]
        if {[llength $found] != 1} {
            fail_now "expected one $family $vt library of $release at $corner, found [llength $found]"
        }
        read_liberty [lindex $found 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if {$level eq "fdt_top"} {
    read_liberty [existing_file HANDOFF_PART_LIB]
}

# DATABASE AND PARASITICS
read_db $database
set design [[ord::get_db_block] getName]
if {$design ne $level} {
    fail_now "$database holds $design, not $level"
}
sta::redirect_string_begin
read_spef $parasitics
set messages [sta::redirect_string_end]
if {[regexp -line {^.*(Warning|Error).*$} $messages problem]} {
    fail_now "parasitics do not fit the database: $problem"
}

# CONSTRAINTS
set ::clock_tree_built 1
set ::FDT_MODE $mode
set ::env(FDT_MODE) $mode
if {$write eq "model"} {
    # A timing model is written without a driving cell, because write_timing_model counts it
    # into every arc and the top would count it twice. The partition's SDC leaves it out for
    # FDT_VIEW. The top's SDC has no such switch, so its command is skipped here.
    set ::FDT_VIEW 1
    rename set_driving_cell set_driving_cell_skipped
    proc set_driving_cell {args} {}
}
read_sdc $root/constraints/$level.sdc
set_propagated_clock [all_clocks]
file mkdir [file dirname $out]

if {$write eq "sdc"} {
    write_sdc -no_timestamp $out
    puts "HANDOFF SDC WRITTEN: $level $mode, $out"
    exit 0
}

# TIMING MODEL AND ABSTRACT
# The neighbour's tree gives the latency up to the pin, so no source latency is counted.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $out
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers [file join [file dirname $out] $level.lef]
}
puts "HANDOFF TIMING MODEL WRITTEN: $level $corner, $out"
exit 0
