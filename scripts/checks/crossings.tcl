source [file join [file dirname [info script]] flat_session.tcl]
set out [argument CHECK_OUT]
file mkdir $out
# The func names stay as the checks' make targets know them.
set stem [expr {$mode eq "func" ? "crossings_${level}_${corner}" : "crossings_${level}_${mode}_${corner}"}]
set report [file join $out $stem.rpt]
set excerpt [file join $out $stem.rst]
set table [file join $out $stem.tsv]

# RELATED CLOCKS
# clk_core, every clk_half divider (the top's and one in each partition) and clk_qtr. In
# shift the muxes pass clk_core, so each divider's registers are found behind its mux and the
# paths between them are grouped by these functional clocks.
set divider_muxes [dict create clk_half {*u_half_div.u_clk_mux.u_ao/Y} clk_qtr {*u_qtr_div.u_clk_mux.u_ao/Y}]
foreach partition $partitions {
    dict set divider_muxes clk_half_$partition $partition/u_half_div.u_clk_mux.u_ao/Y
}
set related {}
if {$mode eq "func"} {
    foreach clock [all_clocks] {
        set name [get_property $clock name]
        if {[clock_domain $name] in {clk_core clk_half clk_qtr}} {
            lappend related $name
        }
    }
} else {
    lappend related clk_core
    dict for {name pattern} $divider_muxes {
        if {[llength [get_pins -quiet $pattern]]} {
            lappend related $name
        }
    }
}
set related [lsort $related]
set expected [expr {$level eq "fdt_top" ? 7 : 2}]
if {[llength $related] != $expected} {
    fail_now "found related clocks {$related}, expected $expected"
}

# Register and SRAM clock pins behind one clock mux output, through buffers and gates
proc clock_sinks {root} {
    global register_clock_pins
    set sinks {}
    set queue [list $root]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue pin]
        foreach net [get_nets -quiet -of_objects $pin] {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set name [get_full_name $load]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                set cell [get_cells -of_objects $load]
                if {[dict exists $register_clock_pins $name] || [regexp {^(fakeram|fakeregfile)} [get_property $cell ref_name]]} {
                    lappend sinks $load
                    continue
                }
                foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                    if {[llength [get_property $output clocks]]} {
                        lappend queue $output
                    }
                }
            }
        }
    }
    return $sinks
}

# DOMAINS IN SHIFT
# Every register of the core family belongs to clk_core unless it is found behind a divider.
set domain_of_cell {}
set domain_pins {}
if {$mode eq "shift"} {
    set register_clock_pins {}
    foreach pin [all_registers -clock_pins] {
        dict set register_clock_pins [get_full_name $pin] 1
    }
    dict for {name pattern} $divider_muxes {
        if {$name ni $related} continue
        foreach root [get_pins $pattern] {
            foreach sink [clock_sinks $root] {
                dict set domain_of_cell [get_full_name [get_cells -of_objects $sink]] $name
                dict lappend domain_pins $name $sink
            }
        }
        if {![dict exists $domain_pins $name]} {
            fail_now "no register found behind the $name mux"
        }
        puts "shift: [llength [dict get $domain_pins $name]] clock pins behind the $name mux"
    }
    set core_clock [get_clocks clk_core]
    foreach pin [all_registers -clock_pins] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $domain_of_cell $cell]} continue
        if {[lsearch -exact [get_property $pin clocks] $core_clock] < 0} continue
        dict set domain_of_cell $cell clk_core
        dict lappend domain_pins clk_core $pin
    }
}

# Launch and capture edge of a path end, as {clock edge time}, read from its full report
proc edge_relation {end} {
    sta::redirect_string_begin
    sta::report_path_end $end
    set text [sta::redirect_string_end]
    set edges [regexp -all -inline -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)\s*$} $text]
    if {[llength $edges] != 8} {
        fail_now "no launch and capture edge in the report of the path to [pin_name [get_property $end endpoint]]"
    }
    lassign $edges - launch_time launch_clock launch_edge - capture_time capture_clock capture_edge
    return [list [list $launch_clock $launch_edge $launch_time] [list $capture_clock $capture_edge $capture_time]]
}

# Edge of the launching clock in a path's tag, and of the capturing clock in its end
proc edge_kinds {end} {
    set tag [[$end path] tag]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } $tag -> clock mark]} {
        fail_now "unreadable path tag '$tag'"
    }
    set target [$end target_clk_edge]
    if {$target eq "NULL"} {
        set capture none
    } else {
        set capture [expr {[$target transition] eq "^" ? "rise" : "fall"}]
    }
    return [list [expr {$mark eq "^" ? "rise" : "fall"}] $capture]
}

# Path ends from the registers of one functional clock in shift, worst path per endpoint, by
# the clock of the endpoint. One search serves every capture clock. Its ends live only until the
# next search, so they are read at once.
proc shift_ends {from check} {
    global domain_pins domain_of_cell related
    set targets {}
    foreach other $related {
        if {$other eq $from} continue
        foreach pin [dict get $domain_pins $other] {
            lappend targets [get_cells -of_objects $pin]
        }
    }
    puts "shift: $check paths from the [llength [dict get $domain_pins $from]] registers of $from to [llength $targets] others"
    set found {}
    foreach end [find_timing_paths -from [dict get $domain_pins $from] -to $targets -path_delay $check \
                     -group_path_count 10000000 -endpoint_path_count 1] {
        set cell [get_cells -quiet -of_objects [get_property $end endpoint]]
        if {![llength $cell] || ![dict exists $domain_of_cell [get_full_name $cell]]} continue
        dict lappend found [dict get $domain_of_cell [get_full_name $cell]] $end
    }
    return $found
}

# PATHS PER PAIR AND EDGE RELATION
# Every endpoint of each pair is read with its worst path, and the endpoints are grouped
# by the edges that launch and capture them.
set rows {}
set listing {}
set misses 0
proc group_ends {from to check ends} {
    global rows listing misses count
    set groups {}
    foreach end $ends {
        set key [edge_kinds $end]
        set slack [get_property $end slack]
        lappend listing [format "%-16s %-16s %-5s %-4s %-4s %9.1f  %s -> %s" $from $to \
            [expr {$check eq "max" ? "setup" : "hold"}] {*}$key $slack \
            [pin_name [get_property $end startpoint]] [pin_name [get_property $end endpoint]]]
        dict incr count $from,$to,$check,$key
        if {[dict exists $groups $key] && [lindex [dict get $groups $key] 0] <= $slack} continue
        dict set groups $key [list $slack $end]
    }
    dict for {key value} $groups {
        lassign $value slack end
        lassign [edge_relation $end] launch capture
        set endpoints [dict get $count $from,$to,$check,$key]
        if {$slack < 0} {
            incr misses
        }
        lappend rows [list $from $to [expr {$check eq "max" ? "setup" : "hold"}] $launch $capture \
            $endpoints $slack [pin_name [get_property $end startpoint]] [pin_name [get_property $end endpoint]]]
    }
}

foreach from $related {
    foreach check {max min} {
        if {$mode eq "shift"} {
            set found [shift_ends $from $check]
        }
        foreach to $related {
            if {$from eq $to} continue
            if {$mode eq "func"} {
                group_ends $from $to $check [launched_by $from $check $to 1000000]
            } elseif {[dict exists $found $to]} {
                group_ends $from $to $check [dict get $found $to]
            }
        }
    }
}

# Rows by launch clock, capture clock, then setup ahead of hold
set rows [lsort -command {apply {{a b} {
    foreach index {0 1} {
        set order [string compare [lindex $a $index] [lindex $b $index]]
        if {$order != 0} {
            return $order
        }
    }
    return [expr {([lindex $a 2] eq "hold") - ([lindex $b 2] eq "hold")}]
}}} $rows]
if {![llength $rows]} {
    fail_now "no path between the related clocks"
}

# EXCEPTIONS
# No false path, setup multicycle, delay bound or clock group may stand between two of the
# related clocks, and no arc may be disabled. A hold multicycle between them moves a
# zero-cycle check, and like every multicycle it is listed with the comment above it in the
# SDC as its reason.
set written [file join $out $stem.sdc]
write_sdc -no_timestamp $written
set handle [open $written]
set session_sdc [read $handle]
close $handle
set exceptions {}
set in_force {}
set forbidden {}

# Functional clocks of the registers that a list of pins or cells names
proc object_clocks {kind names} {
    global mode domain_of_cell related
    set found {}
    foreach name $names {
        if {$kind eq "pins"} {
            set pins [get_pins -quiet $name]
            set cells [get_cells -quiet -of_objects $pins]
        } else {
            set cells [get_cells -quiet $name]
            set pins {}
        }
        foreach cell $cells {
            if {$mode eq "shift"} {
                set cell_name [get_full_name $cell]
                if {[dict exists $domain_of_cell $cell_name]} {
                    lappend found [dict get $domain_of_cell $cell_name]
                }
                continue
            }
            foreach pin [get_pins -quiet -of_objects $cell] {
                foreach clock [get_property $pin clocks] {
                    lappend found [get_property $clock name]
                }
            }
        }
    }
    set named {}
    foreach name [lsort -unique $found] {
        if {$name in $related} {
            lappend named $name
        }
    }
    return $named
}

# Related clocks named on one side of an exception: all of them where the side is left
# open, none where it names only ports, which are budgets and not crossings. Pins and cells
# count with the clocks of their registers.
proc side_clocks {line side} {
    global related mode
    set starts [regexp -all -inline -indices -- [format {-(?:rise_|fall_)?%s\M} $side] $line]
    if {![llength $starts]} {
        return $related
    }
    set named {}
    foreach start $starts {
        set rest [string range $line [expr {[lindex $start 1] + 1}] end]
        if {[regexp -indices {\s-(?:rise_|fall_)?(?:from|to|through|setup|hold|start|end)\M} $rest stop]} {
            set rest [string range $rest 0 [lindex $stop 0]]
        }
        foreach {- list} [regexp -all -inline {get_clocks \{?([^\]\}]*)\}?} $rest] {
            foreach name $list {
                if {$mode eq "shift" && $name eq "clk_core"} {
                    lappend named {*}$related
                } elseif {$name in $related} {
                    lappend named $name
                }
            }
        }
        foreach {- kind list} [regexp -all -inline {get_(pins|cells) \{([^\}]*)\}} $rest] {
            lappend named {*}[object_clocks $kind $list]
        }
    }
    return [lsort -unique $named]
}

foreach line [split [string map [list "\\\n" " "] $session_sdc] "\n"] {
    if {![regexp {^(set_multicycle_path|set_false_path|set_clock_groups|set_max_delay|set_min_delay|set_disable_timing)\M} $line -> command]} continue
    if {$command eq "set_disable_timing"} {
        lappend forbidden $line
        lappend in_force [list forbidden $line]
        continue
    }
    if {$command eq "set_multicycle_path"} {
        lappend exceptions $line
    }
    if {$command eq "set_clock_groups"} {
        set holding 0
        foreach {- list} [regexp -all -inline {-group \[get_clocks \{?([^\]\}]*)\}?\]} $line] {
            foreach name $list {
                if {$name in $related} {
                    incr holding
                    break
                }
            }
        }
        if {$holding > 1} {
            lappend forbidden $line
            lappend in_force [list forbidden $line]
        } else {
            lappend in_force [list other $line]
        }
        continue
    }
    set crossing 0
    set touching 0
    foreach launch [side_clocks $line from] {
        foreach capture [side_clocks $line to] {
            set touching 1
            if {$launch ne $capture} {
                set crossing 1
            }
        }
    }
    if {$crossing && $command eq "set_multicycle_path" && [regexp {\s-hold\M} $line] && ![regexp {\s-setup\M} $line]} {
        lappend in_force [list hold_multicycle $line]
    } elseif {$crossing} {
        lappend forbidden $line
        lappend in_force [list forbidden $line]
    } else {
        lappend in_force [list [expr {$touching ? "inside" : "other"}] $line]
    }
}

# Reasons from the committed SDC: the comment lines right above each multicycle
set handle [open $sdc]
set source_lines [split [read $handle] "\n"]
close $handle
set reasons {}
set comment {}
foreach line $source_lines {
    set trimmed [string trim $line]
    if {[string match #* $trimmed]} {
        lappend comment [string trimleft $trimmed "# "]
        continue
    }
    if {[regexp {^set_multicycle_path\M} $trimmed]} {
        lappend reasons [list $trimmed [join $comment " "]]
    }
    set comment {}
}

# REPORT
set lines [list "crossings among clk_core, clk_half and clk_qtr in $level, mode $mode, corner $corner, clocks $clocks" \
    "netlist $netlist" ""]
if {$mode eq "shift"} {
    lappend lines "shift: every register is on clk_core; the clocks below are the functional ones of each end" ""
}
lappend lines [format "%-16s %-16s %-5s %-24s %-24s %8s %9s" launch capture check "launch edge (ps)" "capture edge (ps)" endpoints "slack"]
foreach row $rows {
    lassign $row from to kind launch capture endpoints slack start finish
    lappend lines [format "%-16s %-16s %-5s %-24s %-24s %8d %9.1f%s" $from $to $kind \
        "[lindex $launch 1] [lindex $launch 2]" "[lindex $capture 1] [lindex $capture 2]" $endpoints $slack \
        [expr {$slack < 0 ? "  MISS" : ""}]]
    lappend lines "    worst: $start -> $finish"
}
lappend lines ""
if {![llength $exceptions] && ![llength $reasons]} {
    lappend lines "No multicycle path is set in $level. Every crossing is timed at the edges above."
}
foreach reason $reasons {
    lassign $reason command text
    lappend lines "multicycle: $command" "    reason: [expr {$text eq "" ? "none written" : $text}]"
    if {$text eq ""} {
        incr misses
    }
}
foreach line $forbidden {
    if {[string length $line] > 300} {
        set line "[string range $line 0 296] ..."
    }
    lappend lines "forbidden exception between related clocks: $line"
    incr misses
}
set handle [open $report w]
foreach line $lines {
    puts $line
    puts $handle $line
}
puts $handle "\nEvery endpoint with its worst path, by launch and capture clock, check and edges\n"
foreach line $listing {
    puts $handle $line
}
close $handle

# TABLE FOR THE CROSSING REPORT
# Tab-separated: the session, every row, every exception in force with its class, and the
# multicycles of the committed SDC with their reasons.
set handle [open $table w]
puts $handle [join [list session $level $mode $corner $clocks $netlist $parasitics $sdc] \t]
foreach row $rows {
    lassign $row from to kind launch capture endpoints slack start finish
    puts $handle [join [list row $from $to $kind {*}[lrange $launch 1 2] {*}[lrange $capture 1 2] $endpoints \
        [format %.1f $slack] $start $finish] \t]
}
foreach entry $in_force {
    puts $handle [join [list exception {*}$entry] \t]
}
foreach reason $reasons {
    puts $handle [join [list multicycle {*}$reason] \t]
}
close $handle

# EXCERPT FOR THE RUN RECORD
set rule [string repeat = 16]
set border "$rule  $rule  [string repeat = 5]  [string repeat = 14]  [string repeat = 14]  [string repeat = 9]  [string repeat = 11]"
set handle [open $excerpt w]
set title [expr {$mode eq "func" ? "Crossings of $level at $corner" : "Crossings of $level in $mode at $corner"}]
puts $handle "$title\n[string repeat - [string length $title]]\n"
puts $handle $border
puts $handle [format "%-16s  %-16s  %-5s  %-14s  %-14s  %9s  %11s" launch capture check "launch (ps)" "capture (ps)" endpoints "slack (ps)"]
puts $handle $border
foreach row $rows {
    lassign $row from to kind launch capture endpoints slack
    puts $handle [format "%-16s  %-16s  %-5s  %-14s  %-14s  %9d  %11.1f" $from $to $kind \
        "[lindex $launch 1] [lindex $launch 2]" "[lindex $capture 1] [lindex $capture 2]" $endpoints $slack]
}
puts $handle "$border\n"
if {![llength $reasons]} {
    puts $handle "No multicycle path is set among these clocks, so each crossing is timed at the edges shown.\n"
}
close $handle

if {$misses} {
    puts "CROSSING REPORT FAILED: $misses findings at $corner, see $report"
    exit 1
}
puts "CROSSING REPORT PASSED at $corner, see $report and $excerpt"
exit 0
