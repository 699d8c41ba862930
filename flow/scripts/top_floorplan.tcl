set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Macro corners go on a 0.192 um grid, which holds the M4 to M7 tracks of both levels.
proc on_grid {value} {
    return [expr {round($value / 0.192) * 0.192}]
}

proc place_block {inst x y orient} {
    set dbu [[ord::get_db_block] getDefUnits]
    $inst setOrient $orient
    $inst setLocation [expr {round([on_grid $x] * $dbu)}] [expr {round([on_grid $y] * $dbu)}]
    $inst setPlacementStatus FIRM
}

proc insts_of {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![string match $pattern [$inst getName]]} continue
        lappend found [$inst getName]
    }
    return [lsort -dictionary $found]
}

# PARTITIONS
# u_dec0 to u_dec3 from west to east on the south edge, the row centred in the die. The
# die is wider than the row, and the top's logic takes the corners beside it.
set partition_y 4.0
set channel 12.0
set partitions {}
for {set k 0} {$k < 4} {incr k} {
    set inst [$block findInst u_dec$k]
    if {$inst eq "NULL"} {
        error "partition u_dec$k is missing from the netlist"
    }
    lappend partitions $inst
}
set master [[lindex $partitions 0] getMaster]
set partition_width [expr {[$master getWidth] / double($dbu)}]
set partition_height [expr {[$master getHeight] / double($dbu)}]
set row_width [expr {4 * $partition_width + 3 * $channel}]
set side_margin [expr {($die_width - $row_width) / 2.0}]
if {$side_margin < 4.0} {
    error "four partitions of $partition_width um leave [format %.3f $side_margin] um at each side of the die"
}
# Each step is rounded down to the grid, so no channel grows past 12 um.
set partition_x [list [on_grid $side_margin]]
for {set k 1} {$k < 4} {incr k} {
    set x [expr {[lindex $partition_x end] + $partition_width + $channel}]
    lappend partition_x [expr {floor($x / 0.192 + 1e-6) * 0.192}]
}
for {set k 0} {$k < 4} {incr k} {
    place_block [lindex $partitions $k] [lindex $partition_x $k] $partition_y R0
}
set partition_top [expr {[on_grid $partition_y] + $partition_height}]

# CAPTURE FIFOS
# Each link's pair stands at its outer end of the die, under the north edge and its
# record port pins, with a 20 um channel between the two SRAMs.
set fifo_master [[ord::get_db] findMaster fakeram7_256x256]
set fifo_width [expr {[$fifo_master getWidth] / double($dbu)}]
set fifo_height [expr {[$fifo_master getHeight] / double($dbu)}]
set fifo_channel 20.0
set core [$block getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]
set fifo_y [expr {floor(($core_top - 1.0 - $fifo_height) / 0.192) * 0.192}]
if {$fifo_y < $partition_top + 9.5} {
    error "capture FIFO at y = $fifo_y um leaves no gap of about 10 um above the partitions"
}
# Both SRAMs of a pair face the centre, so that only the outer one is reached across
# the other. Facing each other across the channel (FDT_FIFO_FACING = channel) left 65%
# more global route overflow.
set fifo_facing centre
if {[info exists ::env(FDT_FIFO_FACING)]} {
    set fifo_facing $::env(FDT_FIFO_FACING)
}
set fifo_span [expr {2 * $fifo_width + $fifo_channel}]
set edge_margin 4.0
set fifo_x0 [list $edge_margin [expr {$die_width - $edge_margin - $fifo_span}]]
for {set j 0} {$j < 2} {incr j} {
    set names [insts_of fakeram7_256x256 u_link$j*]
    if {[llength $names] != 2} {
        error "link $j has [llength $names] capture FIFO SRAMs, expected 2"
    }
    set x [lindex $fifo_x0 $j]
    set orients {MY R0}
    if {$fifo_facing eq "centre"} {
        set orients [expr {$j == 0 ? {MY MY} : {R0 R0}}]
    }
    place_block [$block findInst [lindex $names 0]] $x $fifo_y [lindex $orients 0]
    place_block [$block findInst [lindex $names 1]] [expr {$x + $fifo_width + $fifo_channel}] $fifo_y \
        [lindex $orients 1]
}

# TRACKER BANKS
# Each bank is one column of logic: its queue, issue, port registers, valid bits, compare and
# record queue stand beside the macro's pin edge and below it. The eight banks of a link
# stand in one row under the north edge, between 15 um beside its FIFO pair and the centre
# zone, which holds the clock root and the register block. The pins face the FIFO pair
# (R0 for link 0, MY for link 1), since the records leave each column that way.
set bank_master [[ord::get_db] findMaster fakeregfile_128x64]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set centre [expr {$die_width / 2.0}]
set centre_zone 24.0
set bank_y [expr {floor(($core_top - 1.0 - $bank_height) / 0.192) * 0.192}]
set row_start [list [expr {$edge_margin + $fifo_span + 15.0}] [expr {$centre + $centre_zone / 2.0}]]
set row_end [list [expr {$centre - $centre_zone / 2.0}] [expr {$die_width - $edge_margin - $fifo_span - 15.0}]]
for {set j 0} {$j < 2} {incr j} {
    set names [insts_of fakeregfile_128x64 u_link$j*]
    if {[llength $names] != 8} {
        error "link $j has [llength $names] tracker banks, expected 8"
    }
    set bank_pitch [expr {([lindex $row_end $j] - [lindex $row_start $j]) / 8.0}]
    for {set i 0} {$i < 8} {incr i} {
        set slot_x [expr {[lindex $row_start $j] + $i * $bank_pitch}]
        if {$j == 0} {
            place_block [$block findInst [lindex $names $i]] [expr {$slot_x + $bank_pitch - $bank_width}] \
                $bank_y R0
        } else {
            place_block [$block findInst [lindex $names $i]] $slot_x $bank_y MY
        }
    }
}

# CHANNEL BLOCKAGES
# Soft blockages keep placement out of the channels between partitions, which carry only
# buffers for the nets that cross them.
for {set k 1} {$k < 4} {incr k} {
    set left [expr {[lindex $partition_x [expr {$k - 1}]] + $partition_width}]
    set right [lindex $partition_x $k]
    set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] \
        [expr {round([on_grid $partition_y] * $dbu)}] [expr {round($right * $dbu)}] \
        [expr {round($partition_top * $dbu)}]]
    $blockage setSoft
}

# PINS
proc place_port {name layer x y} {
    if {$layer eq "M5"} {
        set size {0.024 0.192}
    } else {
        set size {0.192 0.024}
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
        -force_to_die_boundary
}

# Spreads ports in order along an edge between two coordinates, on a whole number of
# tracks apart.
proc place_ports {names edge from to} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDefUnits]
    set count [llength $names]
    set step [expr {max(1, int(($to - $from) / $count / 0.048)) * 0.048}]
    set start [expr {($from + $to - ($count - 1) * $step) / 2.0}]
    set index 0
    foreach name $names {
        set along [expr {$start + $index * $step}]
        switch $edge {
            south {place_port $name M5 $along 0}
            north {place_port $name M5 $along [expr {[$die yMax] / double($dbu)}]}
            west {place_port $name M4 0 $along}
        }
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# South: each flit port straight below the partition pin that it feeds.
for {set k 0} {$k < 4} {incr k} {
    foreach name [concat flit${k}_valid [bus flit${k}_sb 16] [bus flit${k}_data 512]] {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "port $name is missing"
        }
        set x ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[$iterm getInst] getName] eq "u_dec$k"} {
                set box [$iterm getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
        if {$x eq ""} {
            error "port $name does not reach u_dec$k"
        }
        place_port $name M5 $x 0
    }
}

# South centre channel: the triggers.
set centre_channel [expr {[lindex $partition_x 2] - $channel / 2.0}]
place_ports [bus trig_out 2] south [expr {$centre_channel - 1.0}] [expr {$centre_channel + 1.0}]

# North: each record port over its capture FIFO, clock and strobe at the centre.
for {set j 0} {$j < 2} {incr j} {
    set x [lindex $fifo_x0 $j]
    place_ports [concat rec${j}_valid rec${j}_ready [bus rec${j}_data 512]] north \
        [expr {$x + 2.0}] [expr {$x + $fifo_span - 2.0}]
}
place_ports {div_sync clk_core qtr_phase} north [expr {$centre - 1.5}] [expr {$centre + 1.5}]

# West, beside u_dec0: APB in its upper part, resets and test below.
set apb [concat apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] \
             [bus apb_prdata 32] apb_pready apb_pslverr pclk presetn]
place_ports $apb west [expr {$partition_top - 40.0}] [expr {$partition_top - 2.0}]
set test [concat core_rst_n test_mode scan_en [bus scan_in 23] [bus scan_out 23]]
place_ports $test west [expr {[on_grid $partition_y] + 4.0}] [expr {$partition_top - 44.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a place: $unplaced"
}
