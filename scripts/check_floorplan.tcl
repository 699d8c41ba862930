set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}
proc note {message} {
    puts "  $message"
}

foreach name {CHECK_DB CHECK_CONFIG} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL: $name is not set or names no file"
        exit 1
    }
}

# FLOW SETTINGS
set settings {}
set config [open $::env(CHECK_CONFIG)]
while {[gets $config line] >= 0} {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $config

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [[ord::get_db] getTech]
set design [$block getName]
puts "Checking $design in $::env(CHECK_DB)"

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Level targets from the plan.
switch $design {
    fdt_top {
        set utilization_target 52.0
        set top_layer M7
    }
    fdt_dec {
        set utilization_target 54.0
        set top_layer M6
    }
    default {
        puts "FAIL: no targets for design $design"
        exit 1
    }
}

# Cell classes
proc master_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[regexp {^SDFL} $name]} {
        return scan_fall
    }
    if {[regexp {^SDFH} $name]} {
        return scan_rise
    }
    if {[regexp {^DFF} $name]} {
        return flop
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        return physical
    }
    if {[regexp {^(BUF|HB[0-9]|INV)} $name]} {
        return buffer
    }
    if {[regexp {^TIE} $name]} {
        return tie
    }
    return logic
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    set kind [master_kind [$inst getMaster]]
    if {$kind eq "macro"} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# PLACEMENT STATUS
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    fail "$unplaced instances are not placed"
}

# UTILIZATION
# Partition: every placed cell over the core area. Top: its own cells and SRAMs over the
# core area outside the partitions.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set excluded 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Fill is not placement: the flow places decap cells only as fill, after routing.
    if {[master_kind $master] eq "physical" && [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq "fdt_dec"} {
        set excluded [expr {$excluded + $area}]
    } else {
        set used [expr {$used + $area}]
    }
}
set utilization [expr {100.0 * $used / ($core_area - $excluded)}]
set tolerance 5.0
if {[info exists ::env(CHECK_UTIL_TOLERANCE)]} {
    set tolerance $::env(CHECK_UTIL_TOLERANCE)
}
puts [format "utilization %.1f%% (%.0f um2 over %.0f um2), target %.0f%%" $utilization $used \
    [expr {$core_area - $excluded}] $utilization_target]
if {abs($utilization - $utilization_target) > $tolerance} {
    fail [format "utilization %.1f%% is more than %.0f points from the target of %.0f%%" \
        $utilization $tolerance $utilization_target]
}

# MACRO ORIENTATION
foreach inst $macros {
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        fail "[$inst getName] ([[$inst getMaster] getName]) is placed $orient, only R0 and MY are allowed"
    }
}

# KEEP-OUTS
# No two macros overlap, and no cell lies within the row halo of a macro.
# The platform's own halo of 2 um stands where the settings give none.
set halo_x [expr {[dict exists $settings MACRO_ROWS_HALO_X] ? [dict get $settings MACRO_ROWS_HALO_X] : 2.0}]
set halo_y [expr {[dict exists $settings MACRO_ROWS_HALO_Y] ? [dict get $settings MACRO_ROWS_HALO_Y] : 2.0}]
foreach first $macros {
    lassign [box_um [$first getBBox]] x0 y0 x1 y1
    if {$x0 < [um [$core xMin]] - 0.001 || $y0 < [um [$core yMin]] - 0.001 || \
        $x1 > [um [$core xMax]] + 0.001 || $y1 > [um [$core yMax]] + 0.001} {
        fail "[$first getName] leaves the core area"
    }
    foreach second $macros {
        if {$first eq $second} continue
        lassign [box_um [$second getBBox]] u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
            fail "[$first getName] overlaps [$second getName]"
        }
    }
}
set intruders 0
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set x0 [expr {$x0 - $halo_x + 0.001}]
    set y0 [expr {$y0 - $halo_y + 0.001}]
    set x1 [expr {$x1 + $halo_x - 0.001}]
    set y1 [expr {$y1 + $halo_y - 0.001}]
    foreach cell $cells {
        if {![$cell isPlaced]} continue
        lassign [box_um [$cell getBBox]] u0 v0 u1 v1
        if {$u0 < $x1 && $x0 < $u1 && $v0 < $y1 && $y0 < $v1} {
            incr intruders
            if {$intruders <= 5} {
                fail "[$cell getName] lies within the keep-out of [$inst getName]"
            }
        }
    }
}
if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells lie within macro keep-outs"
}

# PARTITION ROW (top)
# Partitions in a row on the south edge at y = 4 um, u_dec0 to u_dec3 from west to
# east, channels of at most 12 um, each covered by a soft blockage.
proc soft_blockage_covers {x0 y0 x1 y1} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {![$blockage isSoft]} continue
        lassign [box_um [$blockage getBBox]] u0 v0 u1 v1
        if {$u0 <= $x0 + 0.01 && $v0 <= $y0 + 0.01 && $u1 >= $x1 - 0.01 && $v1 >= $y1 - 0.01} {
            return 1
        }
    }
    return 0
}

if {$design eq "fdt_top"} {
    set previous_east ""
    for {set k 0} {$k < 4} {incr k} {
        set inst [$block findInst u_dec$k]
        if {$inst eq "NULL"} {
            fail "partition u_dec$k is missing"
            continue
        }
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set partition_box($k) [list $x0 $y0 $x1 $y1]
        if {abs($y0 - 4.0) > 0.2} {
            fail [format "u_dec%d stands at y = %.3f um, the plan puts the row at 4 um" $k $y0]
        }
        if {$previous_east ne ""} {
            set channel [expr {$x0 - $previous_east}]
            note [format "channel west of u_dec%d: %.3f um" $k $channel]
            if {$channel <= 0} {
                fail "u_dec$k is not east of u_dec[expr {$k - 1}]"
            } elseif {$channel > 12.0 + 0.001} {
                fail [format "channel west of u_dec%d is %.3f um, at most 12 um allowed" $k $channel]
            }
            if {![soft_blockage_covers $previous_east $y0 $x0 $y1]} {
                fail "channel west of u_dec$k has no soft blockage over it"
            }
        }
        set previous_east $x1
    }

    # Each link's capture FIFO at its outer end, its banks between FIFO and centre.
    set centre [expr {[um [[$block getDieArea] xMax]] / 2.0}]
    foreach {link outer} {0 0 1 3} {
        set fifo_x0 ""
        set fifo_x1 ""
        set banks {}
        foreach inst $macros {
            if {![string match u_link${link}* [$inst getName]]} continue
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            switch [[$inst getMaster] getName] {
                fakeram7_256x256 {
                    set fifo_x0 [expr {$fifo_x0 eq "" ? $x0 : min($fifo_x0, $x0)}]
                    set fifo_x1 [expr {$fifo_x1 eq "" ? $x1 : max($fifo_x1, $x1)}]
                }
                fakeregfile_128x64 {
                    lappend banks [list [$inst getName] $x0 $x1]
                }
            }
        }
        if {$fifo_x0 eq "" || [llength $banks] != 8} {
            fail "link $link has no capture FIFO or not eight tracker banks"
            continue
        }
        set fifo_box($link) [list $fifo_x0 $fifo_x1]
        if {[info exists partition_box($outer)]} {
            lassign $partition_box($outer) p0 - p1 -
            set middle [expr {($p0 + $p1) / 2.0}]
            if {($link == 0 && $fifo_x0 > $middle) || ($link == 1 && $fifo_x1 < $middle)} {
                fail "capture FIFO of link $link does not stand at the outer end, beyond the middle of u_dec$outer"
            }
        }
        foreach bank $banks {
            lassign $bank name x0 x1
            if {($link == 0 && ($x0 < $fifo_x1 || $x1 > $centre)) || \
                ($link == 1 && ($x1 > $fifo_x0 || $x0 < $centre))} {
                fail "tracker bank $name is not between its capture FIFO and the centre"
            }
        }
    }
}

# PIN SIDES
proc pin_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            if {[$box yMin] <= [$die yMin]} {
                lappend edges [list south [um $x]]
            } elseif {[$box yMax] >= [$die yMax]} {
                lappend edges [list north [um $x]]
            } elseif {[$box xMin] <= [$die xMin]} {
                lappend edges [list west [um $y]]
            } elseif {[$box xMax] >= [$die xMax]} {
                lappend edges [list east [um $y]]
            } else {
                lappend edges [list inside 0]
            }
        }
    }
    return $edges
}

# Returns {edge from to} for a port, from the interface note and the plan.
proc pin_rule {design name} {
    global partition_box fifo_box
    set die [[ord::get_db_block] getDieArea]
    set width [um [$die xMax]]
    set centre [expr {$width / 2.0}]
    if {$design eq "fdt_dec"} {
        if {[string match flit_* $name]} {
            return [list south 0 $width]
        }
        if {$name in {core_rst_n div_sync}} {
            return [list any 0 $width]
        }
        return [list north 0 $width]
    }
    if {[regexp {^flit([0-3])_} $name -> k]} {
        if {![info exists partition_box($k)]} {
            return {}
        }
        lassign $partition_box($k) x0 - x1 -
        return [list south $x0 $x1]
    }
    if {[regexp {^rec([01])_} $name -> j]} {
        if {![info exists fifo_box($j)]} {
            return {}
        }
        lassign $fifo_box($j) x0 x1
        return [list north $x0 $x1]
    }
    if {[string match trig_out* $name]} {
        if {![info exists partition_box(1)] || ![info exists partition_box(2)]} {
            return {}
        }
        return [list south [lindex $partition_box(1) 2] [lindex $partition_box(2) 0]]
    }
    if {$name in {clk_core div_sync qtr_phase}} {
        return [list north [expr {$centre - 10.0}] [expr {$centre + 10.0}]]
    }
    if {[regexp {^(apb_|scan_in|scan_out)} $name] || \
        $name in {pclk presetn core_rst_n test_mode scan_en}} {
        if {![info exists partition_box(0)]} {
            return {}
        }
        return [list west [lindex $partition_box(0) 1] [lindex $partition_box(0) 3]]
    }
    return {}
}

set misplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set rule [pin_rule $design $name]
    if {$rule eq ""} {
        fail "port $name has no side in the plan"
        continue
    }
    lassign $rule edge from to
    set placed [pin_edge $bterm]
    if {![llength $placed]} {
        fail "port $name has no pin shape"
        continue
    }
    foreach position $placed {
        lassign $position side along
        if {$edge eq "any" && $side ne "inside"} continue
        if {$side ne $edge || $along < $from - 0.001 || $along > $to + 0.001} {
            incr misplaced
            if {$misplaced <= 10} {
                fail [format "port %s is on the %s edge at %.3f um, the plan puts it on the %s edge from %.1f to %.1f um" \
                    $name $side $along $edge $from $to]
            }
        }
    }
}
if {$misplaced > 10} {
    fail "[expr {$misplaced - 10}] more ports stand off their side"
}

# ROUTING LAYERS
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {![dict exists $settings MAX_ROUTING_LAYER]} {
    fail "the flow settings name no MAX_ROUTING_LAYER"
    set flow_layer none
} else {
    set flow_layer [dict get $settings MAX_ROUTING_LAYER]
}
note "top routing layer: $max_layer in the database, $flow_layer in the flow settings"
if {$flow_layer ne $top_layer || $max_layer ne $top_layer} {
    fail "top routing layer is $flow_layer in the settings and $max_layer in the database, the plan says $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                fail "pin of [$bterm getName] on [$layer getName], above $top_layer"
            }
        }
    }
}
set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} continue
            dict set supply_layers [$layer getRoutingLevel] [$layer getName]
        }
    }
}
if {![dict size $supply_layers]} {
    fail "no power grid in the database"
} else {
    set highest [lindex [lsort -integer [dict keys $supply_layers]] end]
    note "power grid layers: [dict values [lsort -stride 2 -integer $supply_layers]]"
    if {[dict get $supply_layers $highest] ne $top_layer} {
        fail "the power grid ends on [dict get $supply_layers $highest], the plan says $top_layer"
    }
}

# NET TRACING
proc driver_of {net} {
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list bterm $bterm]
        }
    }
    return {}
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The driver of a net, looking back through buffers and inverters.
proc source_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {[lindex $driver 0] ne "iterm"} {
            return $driver
        }
        set inst [[lindex $driver 1] getInst]
        if {[master_kind [$inst getMaster]] ne "buffer"} {
            return $driver
        }
        set net [[input_iterm $inst] getNet]
    }
    return {}
}

# The loads of a net, looking forward through buffers and inverters.
proc sinks_of {net} {
    set found {}
    set queue [list $net]
    for {set depth 0} {[llength $queue] && $depth < 10000} {incr depth} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[master_kind [$inst getMaster]] eq "buffer"} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            } else {
                lappend found [list iterm $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list bterm $bterm]
            }
        }
    }
    return $found
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

proc scan_output_net {inst} {
    foreach pin {QN Q} {
        set net [pin_net $inst $pin]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return NULL
}

# Clock ports reached from a flip-flop's clock pin, through buffers, gates, muxes and
# divider registers. Selects and enables reach other ports, which are left out.
set clock_ports {clk_core pclk}
proc clock_roots {inst} {
    global clock_root_cache clock_ports
    set roots {}
    set queue [list [pin_net $inst CLK]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        if {[info exists clock_root_cache($net)]} {
            set roots [concat $roots $clock_root_cache($net)]
            continue
        }
        set driver [driver_of $net]
        if {[lindex $driver 0] eq "bterm"} {
            set port [[lindex $driver 1] getName]
            if {$port in $clock_ports} {
                lappend roots $port
            }
            continue
        }
        if {[lindex $driver 0] ne "iterm"} continue
        set source [[lindex $driver 1] getInst]
        set master [[$source getMaster] getName]
        if {[regexp {^(DFF|SDF|ICG)} $master]} {
            lappend queue [pin_net $source CLK]
        } else {
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend queue [$iterm getNet]
                }
            }
        }
    }
    set roots [lsort -unique $roots]
    set clock_root_cache([pin_net $inst CLK]) $roots
    return $roots
}

# SCAN CHAINS
# Every scan flop is on a chain from a scan_in port to the scan_out port of the same
# index, falling-edge flops lead their chain, and no chain mixes pclk with the core
# family. Only reset synchronizers and first synchronizer stages stay unscanned.
set scan_flops {}
foreach inst $cells {
    set kind [master_kind [$inst getMaster]]
    if {$kind in {scan_fall scan_rise}} {
        dict set scan_flops [$inst getName] $kind
    } elseif {$kind eq "flop"} {
        set master [[$inst getMaster] getName]
        if {[string match DFFASR* $master]} continue
        if {[regexp {(^|[./])stage1(\\?\[[0-9]+\\?\])?([.$]|$)} [$inst getName]]} continue
        fail "flip-flop [$inst getName] ($master) is not a scan flop"
    }
}
note "[dict size $scan_flops] scan flops"

set chained {}
set chain_count 0
set scan_inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
        lappend scan_inputs [list $index $bterm]
    }
}
foreach entry [lsort -integer -index 0 $scan_inputs] {
    lassign $entry index bterm
    set net [$bterm getNet]
    set order {}
    set roots {}
    set end ""
    for {set step 0} {$step < 100000} {incr step} {
        set next {}
        foreach sink [sinks_of $net] {
            lassign $sink type term
            if {$type eq "bterm"} {
                if {[regexp {^scan_out\[} [$term getName]]} {
                    set end [$term getName]
                }
                continue
            }
            set inst [$term getInst]
            set name [$inst getName]
            if {[[$inst getMaster] getName] eq "fdt_dec"} {
                if {[string match {scan_in\[*} [[$term getMTerm] getName]]} {
                    lappend next [list partition $inst [$term getMTerm]]
                }
            } elseif {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "SI" && \
                      [dict exists $scan_flops $name]} {
                lappend next [list flop $inst]
            }
        }
        if {[llength $next] == 0} break
        if {[llength $next] > 1} {
            fail "chain scan_in\[$index\] forks after [llength $order] flops"
            break
        }
        lassign [lindex $next 0] kind inst mterm
        if {$kind eq "partition"} {
            # A partition chain passes through the block from scan_in[j] to scan_out[j].
            regexp {\[([0-9]+)\]} [$mterm getName] -> lane
            set out [$inst findITerm "scan_out\[$lane\]"]
            lappend order "[$inst getName]/[$mterm getName]"
            set net [$out getNet]
            if {$net eq "NULL"} break
            continue
        }
        set name [$inst getName]
        if {[dict exists $chained $name]} {
            fail "chain scan_in\[$index\] meets $name twice"
            break
        }
        dict set chained $name $index
        lappend order $name
        set roots [lsort -unique [concat $roots [clock_roots $inst]]]
        set net [scan_output_net $inst]
        if {$net eq "NULL"} break
    }
    incr chain_count
    set through [lsearch -all -inline $order */scan_in*]
    set flops [expr {[llength $order] - [llength $through]}]
    set via [expr {[llength $through] ? " through [join $through {, }]," : ""}]
    note "chain scan_in\[$index\]:$via $flops flops, clocks {$roots}, ends at [expr {$end eq "" ? "nothing" : $end}]"
    if {$end ne "scan_out\[$index\]"} {
        fail "chain scan_in\[$index\] ends at [expr {$end eq "" ? "no port" : $end}], not scan_out\[$index\]"
    }
    if {[llength $roots] > 1} {
        fail "chain scan_in\[$index\] mixes clocks $roots"
    }
    set rising_seen 0
    foreach name $order {
        if {![dict exists $scan_flops $name]} continue
        if {[dict get $scan_flops $name] eq "scan_rise"} {
            set rising_seen 1
        } elseif {$rising_seen} {
            fail "chain scan_in\[$index\]: falling-edge flop $name follows a rising-edge flop"
            break
        }
    }
}
if {$chain_count == 0 && [dict size $scan_flops]} {
    fail "no scan_in port starts a chain"
}
set unchained 0
dict for {name kind} $scan_flops {
    if {![dict exists $chained $name]} {
        incr unchained
        if {$unchained <= 5} {
            fail "scan flop $name is on no chain"
        }
    }
}
if {$unchained > 5} {
    fail "[expr {$unchained - 5}] more scan flops are on no chain"
}

# SRAM INPUT REGISTERS
# Every SRAM input is driven by a falling-edge scan flop, straight or through buffers,
# so the data changes half a period from the sampling edge.
set sram_inputs 0
set bad_inputs 0
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fdt_dec"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin in {clk rclk wclk}} continue
        incr sram_inputs
        set source [source_of [$iterm getNet]]
        set kind none
        if {[lindex $source 0] eq "iterm"} {
            set kind [master_kind [[[lindex $source 1] getInst] getMaster]]
        }
        if {$kind ni {scan_fall tie}} {
            incr bad_inputs
            if {$bad_inputs <= 5} {
                set what [expr {[lindex $source 0] eq "iterm" ? [[[lindex $source 1] getInst] getName] : "no driver"}]
                fail "[$inst getName]/$pin is driven by $what ($kind), not a falling-edge scan flop"
            }
        }
    }
}
note "$sram_inputs SRAM inputs traced"
if {$bad_inputs > 5} {
    fail "[expr {$bad_inputs - 5}] more SRAM inputs are not driven by falling-edge scan flops"
}

if {[llength $failures]} {
    puts "FLOORPLAN CHECK FAILED: [llength $failures] findings"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
