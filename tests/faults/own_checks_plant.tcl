read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set db [ord::get_db]

switch $::env(FAULT) {
    slvt {
        # Cells swapped to their SLVT twin until 40% of the logic is SLVT
        set cells {}
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [[$inst getMaster] isBlock]} continue
            lappend cells $inst
        }
        set wanted [expr {int(0.4 * [llength $cells])}]
        set swapped 0
        foreach inst $cells {
            if {$swapped >= $wanted} break
            if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} continue
            set twin [$db findMaster ${stem}SL]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            incr swapped
        }
        puts "planted: $swapped of [llength $cells] cells swapped to SLVT"
    }
    layer {
        # One routed signal net rerouted as a single segment on the layer above the limit
        set layer [[$db getTech] findLayer $::env(FAULT_LAYER)]
        set victim ""
        foreach net [$block getNets] {
            if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] == 2} {
                set victim $net
                break
            }
        }
        if {$victim eq "" || $layer eq "NULL"} {
            puts "no routed two-pin net or no layer $::env(FAULT_LAYER)"
            exit 1
        }
        set box [[lindex [$victim getITerms] 0] getBBox]
        odb::dbWire_destroy [$victim getWire]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $victim]
        $encoder newPath $layer ROUTED
        $encoder addPoint [$box xMin] [$box yMin]
        $encoder addPoint [expr {[$box xMin] + 2000}] [$box yMin]
        $encoder end
        puts "planted: [$victim getName] routed on [$layer getName]"
    }
    outline {
        # The die cut to a quarter of its height
        set die [$block getDieArea]
        set height [expr {([$die yMax] - [$die yMin]) / 4}]
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $height}]]
        puts "planted: die [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $height}]"
    }
    unclocked {
        # One register's clock pin taken off its clock net
        set victim ""
        foreach inst [$block getInsts] {
            if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
            set pin [$inst findITerm CLK]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                set victim $inst
                break
            }
        }
        if {$victim eq ""} {
            puts "no register with a connected clock pin"
            exit 1
        }
        set net [[$victim findITerm CLK] getNet]
        [$victim findITerm CLK] disconnect
        puts "planted: [$victim getName] taken off [$net getName]"
    }
    default {
        puts "unknown FAULT $::env(FAULT)"
        exit 1
    }
}
write_db $::env(FAULT_OUT)
