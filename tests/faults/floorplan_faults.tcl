# deliberate test bug: plants one floorplan or scan fault in a copy of a placed database
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set sram ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        set sram $inst
        break
    }
}
if {$sram eq ""} {
    puts "no capture FIFO SRAM to plant a fault on"
    exit 1
}

switch $::env(FAULT) {
    orientation {
        $sram setPlacementStatus PLACED
        $sram setOrient R180
        $sram setPlacementStatus FIRM
        puts "planted: [$sram getName] turned to R180"
    }
    rising_register {
        set register ""
        foreach iterm [$sram getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
            set net [$iterm getNet]
            while {$net ne "NULL" && $register eq ""} {
                set next NULL
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set inst [$driver getInst]
                    set master [[$inst getMaster] getName]
                    if {[regexp {^SDFL(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master -> suffix]} {
                        set register $inst
                    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                        foreach input [$inst getITerms] {
                            if {[$input isInputSignal]} {
                                set next [$input getNet]
                            }
                        }
                    }
                }
                set net $next
            }
            if {$register ne ""} break
        }
        if {$register eq ""} {
            puts "no falling-edge scan flop drives [$sram getName]"
            exit 1
        }
        $register swapMaster [[ord::get_db] findMaster SDFH$suffix]
        puts "planted: [$register getName] is now [[$register getMaster] getName]"
    }
    default {
        puts "unknown FAULT $::env(FAULT)"
        exit 1
    }
}
write_db $::env(FAULT_OUT)
