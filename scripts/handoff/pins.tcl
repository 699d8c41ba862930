source [file join [file dirname [info script]] table.tcl]
set root [file normalize [file join [file dirname [info script]] ../..]]

foreach name {HANDOFF_DB HANDOFF_SDC_FUNC HANDOFF_SDC_SHIFT HANDOFF_OUT HANDOFF_RUN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
foreach name {HANDOFF_DB HANDOFF_SDC_FUNC HANDOFF_SDC_SHIFT} {
    if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
        puts "FAIL: $name names no file or an empty one: $::env($name)"
        exit 1
    }
}

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set design [$block getName]
set die [$block getDieArea]

# CLOCK OF EACH PORT
# From the SDC that the hand-off writes for each mode: the clock of its input or output
# delay, or what else the SDC makes of it.
proc port_clocks {path} {
    set handle [open $path]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    set clocks {}
    foreach line [split $text "\n"] {
        if {[regexp {^create_clock .*-name (\S+) .*\[get_ports \{([^\}]*)\}\]} $line -> clock port]} {
            dict set clocks $port "$clock source"
        } elseif {[regexp {^set_case_analysis (\S+) \[get_ports \{([^\}]*)\}\]} $line -> value port]} {
            dict set clocks $port "held at $value"
        } elseif {[regexp {^set_max_delay .* ([0-9.]+)$} $line -> bound]} {
            foreach {- port} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
                if {![dict exists $clocks $port]} {
                    dict set clocks $port "max delay [format %g $bound]"
                }
            }
        } elseif {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]*)\}\].* \[get_ports \{([^\}]*)\}\]$} $line -> - clock port]} {
            if {![dict exists $clocks $port]} {
                dict set clocks $port $clock
            } elseif {[lsearch -exact [dict get $clocks $port] $clock] < 0} {
                dict set clocks $port "[dict get $clocks $port] $clock"
            }
        }
    }
    return $clocks
}
set func_clocks [port_clocks $::env(HANDOFF_SDC_FUNC)]
set shift_clocks [port_clocks $::env(HANDOFF_SDC_SHIFT)]

# PINS
set rows {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        puts "FAIL: port $name has [llength $bpins] pins, expected one with one shape"
        exit 1
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMax] >= [$die yMax]} {
        set edge N
        set offset $x
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge S
        set offset $x
    } elseif {[$box xMin] <= [$die xMin]} {
        set edge W
        set offset $y
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge E
        set offset $y
    } else {
        puts "FAIL: port $name is not on the die edge"
        exit 1
    }
    set func [expr {[dict exists $func_clocks $name] ? [dict get $func_clocks $name] : "-"}]
    set shift [expr {[dict exists $shift_clocks $name] ? [dict get $shift_clocks $name] : "-"}]
    lappend rows [list $name [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] \
        [ord::dbu_to_microns $offset] $func $shift]
}
set rows [lsort -command {apply {{a b} {
    set edges {N 0 E 1 S 2 W 3}
    set by_edge [expr {[dict get $edges [lindex $a 2]] - [dict get $edges [lindex $b 2]]}]
    if {$by_edge != 0} {
        return $by_edge
    }
    return [expr {[lindex $a 4] < [lindex $b 4] ? -1 : ([lindex $a 4] > [lindex $b 4] ? 1 : 0)}]
}}} $rows]

# BUS ORDER
# Bits of one bus along its edge: ascending when the offset grows with the index.
set buses {}
foreach row $rows {
    lassign $row name - edge - offset
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus index]} {
        dict lappend buses $bus [list $index $edge $offset]
    }
}
set bus_rows {}
dict for {bus bits} $buses {
    set bits [lsort -integer -index 0 $bits]
    set edges [lsort -unique [lmap bit $bits {lindex $bit 1}]]
    set rising 0
    set falling 0
    foreach previous [lrange $bits 0 end-1] next [lrange $bits 1 end] {
        if {[lindex $next 2] > [lindex $previous 2]} {
            incr rising
        } elseif {[lindex $next 2] < [lindex $previous 2]} {
            incr falling
        }
    }
    if {[llength $edges] > 1} {
        set direction "split over edges"
    } elseif {$falling == 0} {
        set direction [expr {$edges in {N S} ? "ascending west to east" : "ascending south to north"}]
    } elseif {$rising == 0} {
        set direction [expr {$edges in {N S} ? "ascending east to west" : "ascending north to south"}]
    } else {
        set direction "interleaved"
    }
    lappend bus_rows [list $bus [llength $bits] [join $edges ,] \
        [format %.3f [lindex $bits 0 2]] [format %.3f [lindex $bits end 2]] $direction]
}

# TABLES
set title "Pins of $design"
set handle [open $::env(HANDOFF_OUT) w]
puts $handle "$title\n[string repeat = [string length $title]]\n"
puts $handle "Written by scripts/handoff/pins.tcl from [string map [list $root/ {}] $::env(HANDOFF_DB)] ($::env(HANDOFF_RUN)).\n"
puts $handle "The die is [format %.3f [ord::dbu_to_microns [$die dx]]] x [format %.3f [ord::dbu_to_microns [$die dy]]] um.\
Offsets are pin centres in um from the die's south-west corner, along x on the north and south\
edges and along y on the east and west edges. The clocks are those of the port's input or output\
delay in the hand-off SDC of each mode.\n"
puts $handle "Buses\n-----\n"
puts $handle [join [rst_table {bus bits edge "lowest bit (um)" "highest bit (um)" "bit order"} $bus_rows] "\n"]
puts $handle "Pins\n----\n"
set shown {}
foreach row $rows {
    lassign $row name direction edge layer offset func shift
    lappend shown [list $name $direction $edge $layer [format %.3f $offset] $func $shift]
}
puts $handle [join [rst_table {pin direction edge layer "offset (um)" "clock, func" "clock, shift"} $shown] "\n"]
close $handle
puts "HANDOFF PINS WRITTEN: [llength $rows] pins and [llength $bus_rows] buses of $design, $::env(HANDOFF_OUT)"
