source [file join [file dirname [info script]] flat_session.tcl]
set out [argument CHECK_OUT]
file mkdir $out
set report [file join $out clock_tree_${level}_${corner}.rpt]
if {$mode ne "func"} {
    fail_now "insertion and skew are judged in func mode, where the dividers run"
}
if {$clocks ne "propagated"} {
    fail_now "the clock tree check needs propagated clocks through a built tree"
}

# LIMITS (ps)
set insertion_limit [dict create clk_core 595.0 clk_half 714.0 clk_qtr 714.0]
set partition_skew_limit 80.0
set level_skew_limit 100.0
set crossing_skew_limit 100.0

# DIVIDERS
# The registers that drive a divided clock mux are tapped early on purpose, so that the
# divided branches meet the clk_core sinks. They are nodes of the tree and are listed apart.
set dividers {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    foreach cell [get_fanin -to [get_property $clock sources] -startpoints_only -only_cells -flat] {
        dict set dividers [get_full_name $cell] [get_property $clock name]
    }
}

# SINKS
# Register clock pins and SRAM clock pins. Clock gates and the divider muxes are nodes of
# the tree, not sinks. A falling-edge register takes the latency of the falling edge.
set sinks [get_pins -quiet [all_registers -clock_pins]]
foreach cell [get_cells -quiet -hierarchical *] {
    if {[regexp {^(fakeram|fakeregfile)} [get_property $cell ref_name]]} {
        foreach pin {clk rclk wclk} {
            set found [get_pins -quiet [get_full_name $cell]/$pin]
            if {[llength $found]} {
                lappend sinks {*}$found
            }
        }
    }
}
set latency {}
set domain_of {}
set scope_of {}
set divider_rows {}
set unclocked {}
foreach pin $sinks {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} continue
    if {[dict exists $dividers [get_full_name [get_cells -of_objects $pin]]]} {
        lappend divider_rows [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
        continue
    }
    set pin_clocks [get_property $pin clocks]
    if {[llength $pin_clocks] == 0} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    if {[llength $pin_clocks] > 1} {
        fail_now "[get_full_name $pin] is reached by [llength $pin_clocks] clocks in func mode"
    }
    set clock [get_property [lindex $pin_clocks 0] name]
    set period [get_property [lindex $pin_clocks 0] period]
    if {[regexp {^(DFFL|SDFL)} $cell]} {
        set arrival [expr {[get_property $pin arrival_max_fall] - $period / 2.0}]
    } else {
        set arrival [get_property $pin arrival_max_rise]
    }
    set name [get_full_name $pin]
    dict set latency $name $arrival
    dict set domain_of $name [clock_domain $clock]
    dict set scope_of $name [expr {[regexp {^(u_dec[0-3])/} $name -> partition] ? $partition : "top"}]
}
if {![dict size $latency]} {
    fail_now "no clocked register or SRAM clock pin found"
}
if {$level eq "fdt_dec"} {
    dict for {name scope} $scope_of {
        dict set scope_of $name partition
    }
}

# Minimum, maximum and count of latencies over the sinks that a filter script accepts
proc spread {filter} {
    global latency domain_of scope_of
    set low ""
    set high ""
    set count 0
    dict for {name value} $latency {
        set domain [dict get $domain_of $name]
        set scope [dict get $scope_of $name]
        if {![expr $filter]} continue
        incr count
        if {$low eq "" || $value < $low} {
            set low $value
        }
        if {$high eq "" || $value > $high} {
            set high $value
        }
    }
    return [list $count $low $high]
}

set rows {}
set misses 0
set skipped [llength $unclocked]
proc judge {what scope count low high figure limit} {
    global rows misses
    if {$limit eq ""} {
        set verdict info
    } elseif {$figure > $limit} {
        set verdict MISS
        incr misses
    } else {
        set verdict met
    }
    lappend rows [list $what $scope $count $low $high $figure $limit $verdict]
}

# INSERTION DELAY FROM THE BLOCK PIN
set domains [lsort -unique [dict values $domain_of]]
foreach domain $domains {
    lassign [spread [string map [list DOMAIN $domain] {$domain eq "DOMAIN"}]] count low high
    set limit [expr {[dict exists $insertion_limit $domain] ? [dict get $insertion_limit $domain] : ""}]
    judge "insertion $domain" all $count $low $high $high $limit
}

# SKEW WITHIN EACH PARTITION AND AT THE TOP
set scopes [lsort -unique [dict values $scope_of]]
foreach scope $scopes {
    foreach domain $domains {
        lassign [spread [string map [list DOMAIN $domain SCOPE $scope] {$domain eq "DOMAIN" && $scope eq "SCOPE"}]] count low high
        if {!$count} continue
        set limit [expr {$scope eq "top" ? "" : $partition_skew_limit}]
        judge "skew $domain" $scope $count $low $high [expr {$high - $low}] $limit
    }
}

# SKEW ACROSS LEVELS
# The latest sink of one level against the earliest of the other, both ways.
if {$level eq "fdt_top"} {
    foreach domain $domains {
        lassign [spread [string map [list DOMAIN $domain] {$domain eq "DOMAIN" && $scope eq "top"}]] top_count top_low top_high
        lassign [spread [string map [list DOMAIN $domain] {$domain eq "DOMAIN" && $scope ne "top"}]] part_count part_low part_high
        if {!$top_count || !$part_count} continue
        set figure [expr {max($top_high - $part_low, $part_high - $top_low)}]
        judge "skew $domain across levels" levels [expr {$top_count + $part_count}] \
            [expr {min($top_low, $part_low)}] [expr {max($top_high, $part_high)}] $figure $level_skew_limit
    }
}

# REGISTERS WITHOUT A CLOCK
# In func mode every register and SRAM is clocked; one that no clock reaches has no insertion
# or skew to judge, so it fails the check instead of dropping out of the figures.
judge "sinks reached by no clock" all $skipped "" "" $skipped 0

# SKEW ON THE CROSSINGS
# Every endpoint of a core/half or half/quarter path, with the launch register of its worst
# setup path and of its worst hold path. Skew is the capture latency less the launch latency.
proc clock_pin_of {pin} {
    global latency
    set name [get_full_name $pin]
    if {[dict exists $latency $name]} {
        return $name
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell]} {
        return ""
    }
    foreach candidate {CLK clk rclk wclk} {
        set found "[get_full_name $cell]/$candidate"
        if {[dict exists $latency $found]} {
            return $found
        }
    }
    return ""
}

set clock_names {}
foreach clock [all_clocks] {
    lappend clock_names [get_property $clock name]
}
foreach pair {{clk_core clk_half} {clk_half clk_qtr}} {
    set worst ""
    set count 0
    set worst_path ""
    foreach direction [list $pair [lreverse $pair]] {
        set from {}
        set to {}
        foreach name $clock_names {
            if {[clock_domain $name] eq [lindex $direction 0]} {
                lappend from $name
            } elseif {[clock_domain $name] eq [lindex $direction 1]} {
                lappend to $name
            }
        }
        if {![llength $from] || ![llength $to]} continue
        foreach check {max min} {
            foreach end [launched_by $from $check $to 1000000] {
                set launch [clock_pin_of [get_property $end startpoint]]
                set capture [clock_pin_of [get_property $end endpoint]]
                if {$launch eq "" || $capture eq ""} continue
                if {[dict get $scope_of $launch] ne [dict get $scope_of $capture]} continue
                incr count
                set skew [expr {abs([dict get $latency $capture] - [dict get $latency $launch])}]
                if {$worst eq "" || $skew > $worst} {
                    set worst $skew
                    set worst_path "$launch -> $capture"
                }
            }
        }
    }
    set label "skew [lindex $pair 0]/[lindex $pair 1] crossing"
    if {!$count} {
        if {$level eq "fdt_top" || $pair eq {clk_core clk_half}} {
            fail_now "no register path found for the $label"
        }
        continue
    }
    judge $label $worst_path $count "" "" $worst $crossing_skew_limit
}

# TABLE
set handle [open $report w]
set lines [list "clock tree of $level, corner $corner, from $netlist" \
    "latencies from the block pin in ps, $skipped register clock pins reached by no clock" "" \
    [format "%-34s  %-10s  %6s  %8s  %8s  %8s  %6s  %-4s" figure scope sinks min max value limit ""]]
foreach row $rows {
    lassign $row what scope count low high figure limit verdict
    set shown_scope [expr {[string length $scope] > 10 ? "paths" : $scope}]
    lappend lines [format "%-34s  %-10s  %6d  %8s  %8s  %8.1f  %6s  %-4s" $what $shown_scope $count \
        [expr {$low eq "" ? "-" : [format %.1f $low]}] [expr {$high eq "" ? "-" : [format %.1f $high]}] \
        $figure [expr {$limit eq "" ? "-" : [format %.0f $limit]}] $verdict]
    if {[string length $scope] > 10} {
        lappend lines "    worst: $scope"
    }
}
if {$skipped} {
    lappend lines "" "sinks reached by no clock (first 20 of $skipped)"
    foreach name [lrange $unclocked 0 19] {
        lappend lines "    $name"
    }
}
lappend lines "" "divider registers, left out of the sinks"
foreach row $divider_rows {
    lappend lines [format "    %-60s %8.1f" {*}$row]
}
foreach line $lines {
    puts $line
    puts $handle $line
}

# The earliest and latest sinks of each clock, for reading the tree's tails
set items {}
dict for {name value} $latency {
    lappend items [list $name $value [dict get $domain_of $name]]
}
set items [lsort -real -index 1 $items]
puts $handle ""
foreach domain [lsort -unique [lmap item $items {lindex $item 2}]] {
    set mine [lsearch -all -inline -index 2 $items $domain]
    puts $handle "earliest and latest sinks of $domain"
    foreach item [concat [lrange $mine 0 9] [lrange $mine end-19 end]] {
        puts $handle [format "    %-90s %8.1f" [lindex $item 0] [lindex $item 1]]
    }
}
close $handle

if {$misses} {
    puts "CLOCK TREE CHECK FAILED: $misses figures over their limits at $corner, see $report"
    exit 1
}
puts "CLOCK TREE CHECK PASSED at $corner, see $report"
exit 0
