source [file join [file dirname [info script]] flat_session.tcl]
set out [argument CHECK_OUT]
file mkdir $out
set report [file join $out flat_${level}_${mode}_${corner}.rpt]

# WORST SLACK PER CLOCK PAIR
set clock_names {}
foreach clock [all_clocks] {
    lappend clock_names [get_property $clock name]
}
set clock_names [lsort $clock_names]
set rows {}
set misses 0
foreach check {max min} {
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    set seen {}
    foreach from $clock_names {
        foreach end [launched_by $from $check] {
            set to [end_clock $end]
            set slack [get_property $end slack]
            set key [list $from $to]
            if {[dict exists $seen $key] && [lindex [dict get $seen $key] 0] <= $slack} continue
            dict set seen $key [list $slack [pin_name [get_property $end startpoint]] [pin_name [get_property $end endpoint]]]
        }
    }

    # Paths with no launch clock, such as a reset bounded by set_max_delay
    foreach end [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
        if {[start_clock $end] ne "(none)"} continue
        set key [list (none) [end_clock $end]]
        set slack [get_property $end slack]
        if {[dict exists $seen $key] && [lindex [dict get $seen $key] 0] <= $slack} continue
        dict set seen $key [list $slack [pin_name [get_property $end startpoint]] [pin_name [get_property $end endpoint]]]
    }
    if {![dict size $seen]} {
        fail_now "no $kind path found"
    }

    dict for {key value} $seen {
        lassign $key from to
        lassign $value slack start finish
        set verdict [expr {$slack < 0 ? "MISS" : "met"}]
        if {$slack < 0} {
            incr misses
        }
        lappend rows [list $kind $from $to $slack $verdict $start $finish]
    }
}

# TABLE
set handle [open $report w]
set header [format "flat timing of %s, mode %s, corner %s, clocks %s\nnetlist %s" $level $mode $corner $clocks $netlist]
if {$level eq "fdt_top"} {
    append header "\npartitions [join $partitions {, }] from $partition_netlist"
}
set lines [list $header "" [format "%-5s  %-16s  %-16s  %10s  %-4s  %s" check launch capture "slack (ps)" "" "worst path"]]
foreach row [lsort -index 0 -decreasing [lsort -index 1 [lsort -index 2 $rows]]] {
    lassign $row kind from to slack verdict start finish
    lappend lines [format "%-5s  %-16s  %-16s  %10.1f  %-4s  %s -> %s" $kind $from $to $slack $verdict $start $finish]
}
foreach line $lines {
    puts $line
    puts $handle $line
}

# MESSAGE PATHS
# The worst setup and hold path through the partitions' msg_* outputs into the top. In func
# these paths have clock pairs of their own (the partitions' clk_half copies); in shift they
# share clk_core with the top's own paths, so the pair's row above may be another path. These
# lines give the figure; the verdict stays the clock pairs' above, which include these paths.
if {$level eq "fdt_top"} {
    set message_pins {}
    foreach partition $partitions {
        set found [get_pins -quiet $partition/msg_*]
        if {![llength $found]} {
            fail_now "no msg_* pin found on $partition"
        }
        lappend message_pins {*}$found
    }
    puts $handle ""
    foreach check {max min} {
        set kind [expr {$check eq "max" ? "setup" : "hold"}]
        set paths [find_timing_paths -through $message_pins -path_delay $check -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} {
            fail_now "no $kind path through the msg_* pins"
        }
        # One path per path group comes back, in group order, so the worst is chosen here.
        set path [lindex $paths 0]
        foreach candidate $paths {
            if {[get_property $candidate slack] < [get_property $path slack]} {
                set path $candidate
            }
        }
        set line [format "msg_* %-5s  %10.1f ps  %s -> %s" $kind [get_property $path slack] \
                      [pin_name [get_property $path startpoint]] [pin_name [get_property $path endpoint]]]
        puts $line
        puts $handle $line
    }
}

# WORST PATHS
puts $handle ""
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
puts $handle [sta::redirect_string_end]
close $handle

if {$misses} {
    puts "FLAT TIMING FAILED: $misses clock pairs with negative slack in $mode at $corner, see $report"
    exit 1
}
puts "FLAT TIMING PASSED in $mode at $corner, see $report"
exit 0
