read_db $::env(ROUTE_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out $::env(ROUTE_OUT)

# GLOBAL ROUTE
# The flow's own layers and adjustment, without repair.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7 -signal M2-M7
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -congestion_iterations 10 -verbose
write_guides $out/route.guide

# M6 CROSSINGS
# The SRAMs block M1 to M4, so a net that crosses one from west to east does so on M6.
# Each guide box on M6 that spans the vertical line through the SRAM's middle, within
# its height, takes one track of those the straps leave free.
set sram_lines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    set box [$inst getBBox]
    lappend sram_lines [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [$box yMin] [$box yMax]]
}
set crossings {}
set guides [open $out/route.guide]
set net ""
while {[gets $guides line] >= 0} {
    if {[llength $line] == 5 && [lindex $line 4] eq "M6"} {
        lassign $line x0 y0 x1 y1
        foreach sram $sram_lines {
            lassign $sram name x ylow yhigh
            if {$x0 < $x && $x1 > $x && $y1 > $ylow && $y0 < $yhigh} {
                dict lappend crossings $name $net
            }
        }
    } elseif {[llength $line] == 1 && $line ni {( )}} {
        set net $line
    }
}
close $guides

set track_pitch 0.064
set strap_share [expr {2 * 0.288 / 5.4}]
foreach sram $sram_lines {
    lassign $sram name x ylow yhigh
    set height [expr {($yhigh - $ylow) / double($dbu)}]
    set tracks [expr {int($height / $track_pitch * (1.0 - $strap_share))}]
    set used [expr {[dict exists $crossings $name] ? [llength [lsort -unique [dict get $crossings $name]]] : 0}]
    puts [format "M6 across %s: %d nets on about %d free tracks (%.0f%%)" $name $used $tracks \
        [expr {100.0 * $used / $tracks}]]
}
