set case_dir [file dirname [file normalize [info script]]]
set out $::env(CASE_OUT)
set view $::env(VIEW_NAME)
source $case_dir/libraries.tcl

# DATABASE
read_db $out/part/results/asap7/divided_part/base/$::env(VIEW_STAGE).odb
source $platform/setRC.tcl
estimate_parasitics -placement

# CONSTRAINTS
set ::case_divided_clock $::env(VIEW_DIVIDED_CLOCK)
set ::case_test_mode $::env(VIEW_TEST_MODE)
read_sdc $case_dir/divided_part.sdc
switch $::env(VIEW_CLOCKS) {
  ideal {}
  propagated { set_propagated_clock [all_clocks] }
  default { error "VIEW_CLOCKS is ideal or propagated, not $::env(VIEW_CLOCKS)" }
}

# REPORTS
report_clock_properties
report_checks -to [get_ports {msg_data[0]}] -path_delay max -format full_clock_expanded -fields {slew cap}
report_checks -to [get_ports {core_out[0]}] -path_delay max -format full_clock_expanded
check_setup -verbose -unconstrained_endpoints -generated_clocks

# VIEW
set options {}
if {[info exists ::env(VIEW_SCENE)] && $::env(VIEW_SCENE) ne ""} {
  lappend options -scene $::env(VIEW_SCENE)
}
file mkdir $out/views
write_timing_model {*}$options -library_name divided_part_$view -cell_name divided_part $out/views/$view.lib
puts "wrote $out/views/$view.lib"
