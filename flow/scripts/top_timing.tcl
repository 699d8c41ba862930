set platform $::env(FLOW_HOME)/platforms/asap7
set root [file normalize [file join [file dirname [info script]] ../..]]
set corner $::env(TIMING_CORNER)

# LIBRARIES
source $platform/liberty_suppressions.tcl
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${corner}_nldm_2*.lib*]] {
    if {[regexp {_(RVT|LVT|SLVT)_} $lib] && ![string match *250407* $lib]} {
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
# The partition views that the placement was made with, named by FDT_DEC_VIEWS as in the flow
if {[info exists ::env(FDT_DEC_VIEWS)]} {
    set views $::env(FDT_DEC_VIEWS)
} elseif {[file isdirectory $root/build/fdt_dec/views]} {
    set views $root/build/fdt_dec/views
} else {
    set views $root/build/fdt_top/abstract
}
set view_corner [expr {$corner eq "SS" ? "slow" : "fast"}]
read_liberty $views/fdt_dec_$view_corner.lib

# DESIGN
read_db $::env(TIMING_DB)
source $platform/setRC.tcl
set ::env(FDT_MODE) func
read_sdc $root/constraints/fdt_top.sdc
estimate_parasitics -placement

# REPORTS
puts "corner $corner, partition views from $views"
report_wns
report_tns
report_worst_slack -min
foreach group {{clk_core clk_core} {clk_core clk_half} {clk_half clk_core} {clk_half clk_half}
               {clk_half clk_qtr} {clk_qtr clk_half} {clk_qtr clk_qtr} {clk_core clk_qtr}
               {pclk pclk} {pclk clk_core} {clk_core pclk}} {
    lassign $group from to
    set path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max]
    if {[llength $path]} {
        puts [format "setup %-8s -> %-8s %9.1f ps" $from $to [get_property [lindex $path 0] slack]]
    }
}
report_checks -path_delay max -group_path_count 1 -fields {fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
