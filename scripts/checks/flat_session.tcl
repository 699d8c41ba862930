proc fail_now {message} {
    puts "FAIL: $message"
    exit 1
}

proc argument {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    fail_now "$name is not set"
}

proc existing_file {name} {
    set path [argument $name]
    if {![file isfile $path] || [file size $path] == 0} {
        fail_now "$name names no file or an empty one: $path"
    }
    return $path
}

# ARGUMENTS
set root [file normalize [file join [file dirname [info script]] ../..]]
set platform [argument FLOW_HOME /opt/orfs/flow]/platforms/asap7
set level [argument CHECK_LEVEL]
set mode [argument CHECK_MODE func]
set corner [argument CHECK_CORNER SS]
set clocks [argument CHECK_CLOCKS propagated]
if {$level ni {fdt_dec fdt_top}} {
    fail_now "CHECK_LEVEL is '$level', not fdt_dec or fdt_top"
}
if {$mode ni {func shift}} {
    fail_now "CHECK_MODE is '$mode', not func or shift"
}
if {$corner ni {SS FF}} {
    fail_now "CHECK_CORNER is '$corner', not SS or FF"
}
if {$clocks ni {propagated ideal}} {
    fail_now "CHECK_CLOCKS is '$clocks', not propagated or ideal"
}
set netlist [existing_file CHECK_NETLIST]
set parasitics [existing_file CHECK_SPEF]
if {$level eq "fdt_top"} {
    set partition_netlist [existing_file CHECK_PART_NETLIST]
    set partition_parasitics [existing_file CHECK_PART_SPEF]
}
set sdc [argument CHECK_SDC $root/constraints/$level.sdc]
if {![file isfile $sdc]} {
    fail_now "no constraints $sdc"
}

# LIBRARIES
# The releases that the platform reads. The SRAMs have only a typical view, which the SDC
# derates.
suppress_msg 1212
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set libraries {}
foreach vt {LVT RVT SLVT} {
    dict for {family release} $releases {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${release}.lib*]
        if {[llength $found] != 1} {
            fail_now "expected one $family $vt library of $release at $corner, found [llength $found]"
        }
        lappend libraries {*}$found
    }
}
lappend libraries $platform/lib/NLDM/fakeram7_256x256.lib $platform/lib/NLDM/fakeregfile_128x64.lib

# The kit's clock gates time CLK to GCLK under the condition "(ENA) + (!ENA * SE)". With
# scan_en held at 1 OpenSTA lets only the falling edge of CLK through, so in shift every
# register behind a gate lost its clock (9,521 unconstrained endpoints in the partition). In
# shift the sequential libraries are read from copies without that condition, as sign-off
# reads them. A copy is renamed into place whole, since sessions run in parallel share it.
proc ungated_copy {path} {
    set handle [open "|gzip -dcf $path"]
    set text [read $handle]
    close $handle
    if {![regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]} {
        fail_now "no clock gate condition found in $path"
    }
    set folder [file join [argument CHECK_OUT] liberty]
    file mkdir $folder
    set copy [file join $folder [string map {.gz ""} [file tail $path]]]
    set handle [open $copy.[pid] w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $copy.[pid] $copy
    return $copy
}

foreach library $libraries {
    if {$mode eq "shift" && [string match *_SEQ_* [file tail $library]]} {
        set library [ungated_copy $library]
    }
    read_liberty $library
}

# NETLISTS
if {$level eq "fdt_top"} {
    read_verilog $partition_netlist
}
read_verilog $netlist
# A cell that no library or netlist defines would be linked as an empty black box.
sta::redirect_string_begin
set linked [link_design $level]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {!$linked || [regexp -line {^Warning.*not found.*$} $messages missing]} {
    fail_now "$level does not link whole: [expr {$linked ? $missing : "link_design failed"}]"
}
set partitions {}
if {$level eq "fdt_top"} {
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq "fdt_dec"} {
            lappend partitions [get_full_name $cell]
        }
    }
    set partitions [lsort $partitions]
    if {$partitions ne {u_dec0 u_dec1 u_dec2 u_dec3}} {
        fail_now "the top holds partitions {$partitions}, not u_dec0 to u_dec3"
    }
}

# PARASITICS
# Each partition copy takes the partition's parasitics under its own instance path.
# Any warning while reading means a name in the SPEF file that the netlist lacks.
sta::redirect_string_begin
read_spef $parasitics
foreach partition $partitions {
    read_spef -path $partition $partition_parasitics
}
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp -line {^Warning.*$} $messages warning]} {
    fail_now "parasitics do not fit the netlist: $warning"
}

# CONSTRAINTS
# The level's own SDC in the given mode. Before the tree the clocks stay ideal.
set ::FDT_MODE $mode
set ::env(FDT_MODE) $mode
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $sdc

# Partition dividers, defined as in the partition's own SDC. In shift mode the clock muxes
# pass clk_core and no divided clock exists.
set partition_half_clocks {}
if {$mode eq "func"} {
    foreach partition $partitions {
        set name clk_half_$partition
        set mux_pin [get_pins $partition/u_half_div.u_clk_mux.u_ao/Y]
        if {[llength $mux_pin] != 1} {
            fail_now "no divider clock mux in $partition"
        }
        create_generated_clock -name $name -source [get_ports clk_core] -divide_by 2 $mux_pin
        set_clock_uncertainty -setup 53.4 [get_clocks $name]
        set_clock_uncertainty -hold 8 [get_clocks $name]
        lappend partition_half_clocks $name
    }
}
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# ANNOTATION
# A loaded net left without parasitics means the netlist and the SPEF files disagree. Unused
# input bits drive nothing and need none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    fail_now "report_parasitic_annotation gave no count of unannotated drivers"
}
set unannotated {}
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    if {[llength [get_pins -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        fail_now "unannotated driver $name is neither a pin nor a port"
    }
    if {![llength $net]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $outputs]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    puts "drivers without parasitics: [lrange $unannotated 0 19]"
    fail_now "[llength $unannotated] loaded drivers have no parasitics"
}

# UNTIMED REGISTERS
# A register whose clock pin sees no active edge still lists its clock, and its inputs drop out
# of every report without a word. An input of a register or SRAM left unconstrained fails the
# session. Unconstrained ports are listed only, as port budgets are the SDC's.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
set stated 0
regexp {There (?:are|is) (\d+) unconstrained endpoints?} $unconstrained -> stated
set untimed_pins {}
set untimed_ports {}
foreach line [split $unconstrained "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp {unconstrained endpoints?\.$} $name]} continue
    if {[llength [get_pins -quiet $name]]} {
        lappend untimed_pins $name
    } elseif {[llength [get_ports -quiet $name]]} {
        lappend untimed_ports $name
    } else {
        fail_now "unread line from check_setup: $line"
    }
}
if {[llength $untimed_pins] + [llength $untimed_ports] != $stated} {
    fail_now "check_setup states $stated unconstrained endpoints and lists [expr {[llength $untimed_pins] + [llength $untimed_ports]}]"
}
if {[llength $untimed_ports]} {
    puts "unconstrained ports in $mode: [llength $untimed_ports], [lrange $untimed_ports 0 9]"
}
if {[llength $untimed_pins]} {
    puts "untimed register inputs: [lrange $untimed_pins 0 19]"
    fail_now "[llength $untimed_pins] register inputs are timed against no clock in $mode"
}

# Clock names by domain, for the tables of the checks
proc clock_domain {name} {
    if {[string match clk_half* $name]} {
        return clk_half
    }
    return $name
}

puts "session: $level, mode $mode, corner $corner, clocks $clocks, partitions {$partitions}"

# The worst path ends launched by one clock, one for each capture clock, or all of them
# with their worst path each when count is larger.
proc launched_by {clock check {to ""} {count 1}} {
    set arguments [list -from [get_clocks $clock] -path_delay $check -group_path_count $count -endpoint_path_count 1]
    if {$to ne ""} {
        lappend arguments -to [get_clocks $to]
    }
    return [find_timing_paths {*}$arguments]
}

proc end_clock {end} {
    set clock [get_property $end endpoint_clock]
    if {$clock eq "" || $clock eq "NULL"} {
        return "(none)"
    }
    return [get_property $clock name]
}

proc start_clock {end} {
    set clock [get_property $end startpoint_clock]
    if {$clock eq "" || $clock eq "NULL"} {
        return "(none)"
    }
    return [get_property $clock name]
}

proc pin_name {pin} {
    if {$pin eq "" || $pin eq "NULL"} {
        return "-"
    }
    return [get_full_name $pin]
}
