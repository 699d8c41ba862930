foreach name {CHECK_DB CHECK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
if {![file exists $::env(CHECK_DB)]} {
    puts "FAIL: no database $::env(CHECK_DB)"
    exit 1
}
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2?????.lib*] {
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# DATABASE
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set design [$block getName]
file mkdir $::env(CHECK_OUT)
set netlist [file join $::env(CHECK_OUT) $design.v]
set parasitics [file join $::env(CHECK_OUT) $design.spef]
set origin [file join $::env(CHECK_OUT) $design.source]

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# NAMES
# sta reads the SPEF node "name:1" of a net as pin 1 of an instance when an instance has
# the net's name, and drops the node. Such nets are renamed in both views, which leaves the
# timing as it is.
set instances {}
foreach inst [$block getInsts] {
    dict set instances [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $instances $name]} continue
    set suffix 0
    while {[$block findNet ${name}_net$suffix] ne "NULL"} {
        incr suffix
    }
    if {![$net rename ${name}_net$suffix]} {
        puts "FAIL: net $name shares its name with an instance and cannot be renamed"
        exit 1
    }
    incr renamed
}
if {$renamed} {
    puts "$renamed nets that share their names with instances renamed"
}

# NETLIST
# Physical cells carry no logic and are left out.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist

# PARASITICS
# A placed database gets the placement estimate, which serves only to try the checks out.
source $platform/setRC.tcl
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $parasitics
    set kind extracted
} else {
    # Both flows route clock nets on M5 and above, and build their trees against M5's
    # resistance, where the platform's clock wire is 2.7 times as resistive.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $parasitics
    set kind estimated
}
if {![file exists $parasitics] || [file size $parasitics] == 0} {
    puts "FAIL: no parasitics written for $design"
    exit 1
}

# The checks print where their views came from.
set handle [open $origin w]
puts $handle "$design [file normalize $::env(CHECK_DB)] $kind"
close $handle
puts "$design: $netlist, $parasitics ($kind from [file tail $::env(CHECK_DB)])"
