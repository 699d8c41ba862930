read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# NETLIST
# Physical-only cells (taps, and fill on a routed database) carry no function and have no
# simulation model.
write_verilog $::env(SCAN_NETLIST).full
set source [open $::env(SCAN_NETLIST).full r]
set sink [open $::env(SCAN_NETLIST) w]
while {[gets $source line] >= 0} {
    if {[regexp {^\s*(TAPCELL|FILLER|DECAP)\S*\s+\S+\s+\(\);} $line]} {
        continue
    }
    puts $sink $line
}
close $source
close $sink
file delete $::env(SCAN_NETLIST).full

# The output pin that drives a net, or the input port on it.
proc net_source {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return [list none {}]
}

# CHAINS
set report [open $::env(SCAN_CHAINS) w]
set chains 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set net [$bterm getNet]
    set falling 0
    set rising 0
    set inverted 0
    set order {}
    set inside {}
    set start -1
    set steps 0
    while {$net ne "NULL" && $steps < 200000} {
        incr steps
        lassign [net_source $net] kind what
        if {$kind eq "port"} {
            if {[regexp {^scan_in\[(\d+)\]$} $what -> start]} {
                break
            }
            error "chain $index reaches input port $what"
        }
        if {$kind eq "none"} {
            error "chain $index: net [$net getName] has no driver"
        }
        set inst [$what getInst]
        set master [[$inst getMaster] getName]
        set pin [[$what getMTerm] getName]
        if {[regexp {^SDF([HL])x} $master -> edge]} {
            lappend order $edge
            incr inverted [expr {$pin eq "QN"}]
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^BUFx} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^INVx} $master]} {
            incr inverted
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^scan_out\[(\d+)\]$} $pin -> inner]} {
            lappend inside "[$inst getName]:$inner"
            set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
        } else {
            error "chain $index passes through $master [$inst getName] pin $pin"
        }
    }
    if {$start < 0} {
        error "chain $index never reaches a scan_in port"
    }

    # Falling-edge flops must lead the chain, which is traced from its end.
    set order [lreverse $order]
    set seen_rising 0
    foreach edge $order {
        if {$edge eq "H"} {
            set seen_rising 1
            incr rising
        } else {
            if {$seen_rising} {
                error "chain $index has a falling-edge flop after a rising-edge one"
            }
            incr falling
        }
    }
    # One line per chain: scan_out index, scan_in index, falling and rising flops, inversion,
    # and the hardened blocks passed as INSTANCE:CHAIN.
    puts $report "chain $index $start $falling $rising [expr {$inverted % 2}] [lreverse $inside]"
    puts "chain $index: from scan_in\[$start\], $falling falling and $rising rising flops, blocks [lreverse $inside]"
    incr chains
}
close $report
if {$chains == 0} {
    error "no scan_out port found"
}
