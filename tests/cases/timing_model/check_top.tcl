set case_dir [file dirname [file normalize [info script]]]
set out $::env(CASE_OUT)
set view $::env(TOP_VIEW)
source $case_dir/libraries.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# DESIGN
# flat: the partition's netlist and placement parasitics; otherwise its Liberty view and LEF
set top_netlist $out/top/results/asap7/divided_top/base/1_2_yosys.v
if {$view eq "flat"} {
  read_verilog $out/views/divided_part.v
  read_verilog $top_netlist
  link_design -hier divided_top
  read_spef -path u_part $out/views/divided_part.spef
  set ::case_flat 1
} else {
  read_liberty $out/views/$view.lib
  read_lef $out/views/divided_part.lef
  read_verilog $top_netlist
  link_design divided_top
}
read_sdc $case_dir/divided_top.sdc
set_propagated_clock [all_clocks]

# RECEIVE REGISTERS
set receive {}
foreach pin [get_pins rx_data*/D] {
  lappend receive $pin
}
if {[llength $receive] == 0} {
  error "no receive registers found"
}
set unconstrained 0
foreach pin $receive {
  set paths [find_timing_paths -to $pin -path_delay min_max]
  puts "[get_full_name $pin]: [llength $paths] constrained paths"
  if {[llength $paths] == 0} {
    incr unconstrained
  }
}
puts "receive inputs: [llength $receive]"
puts "unconstrained receive inputs: $unconstrained"
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -to $receive -path_delay $delay]
  if {[llength $paths] == 0} {
    puts "receive $check: none"
  } else {
    set path [lindex $paths 0]
    set launch [get_name [get_property $path startpoint_clock]]
    puts [format "receive %s: slack %.2f launch %s" $check [get_property $path slack] $launch]
  }
}

# REPORTS
check_setup -verbose -unconstrained_endpoints
report_checks -to $receive -path_delay max -format full_clock_expanded
report_checks -to $receive -path_delay min -format full_clock_expanded
report_checks -to $receive -unconstrained -format full
