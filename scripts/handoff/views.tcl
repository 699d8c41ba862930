# The logic netlist and the extracted parasitics come from the own checks' view writer, so
# that the hand-off and the checks read the same names.
source [file join [file dirname [info script]] ../checks/write_views.tcl]

if {$kind ne "extracted"} {
    puts "FAIL: $::env(CHECK_DB) is not routed, so it has no hand-off views"
    exit 1
}

# The timing views read the database that these names belong to.
set matching [file normalize $::env(CHECK_DB)]
if {$renamed} {
    set matching [file join [file normalize $::env(CHECK_OUT)] $design.odb]
    write_db $matching
}
set handle [open [file join $::env(CHECK_OUT) $design.database] w]
puts $handle $matching
close $handle

# NETLIST WITH PHYSICAL CELLS
# Every cell, fill, taps and decaps included, with the supply pins, for LVS and power views.
set physical [file join $::env(CHECK_OUT) ${design}_physical.v]
write_verilog -include_pwr_gnd $physical

# PARASITICS PER CORNER
# The kit has one set of extraction rules, so the three corners share one extraction.
foreach corner {SS TT FF} {
    set linked [file join $::env(CHECK_OUT) ${design}_$corner.spef]
    file delete $linked
    file link -hard $linked $parasitics
}

foreach file [list $netlist $physical $parasitics] {
    if {![file exists $file] || [file size $file] == 0} {
        puts "FAIL: no view $file"
        exit 1
    }
}
puts "HANDOFF VIEWS WRITTEN: $design"
