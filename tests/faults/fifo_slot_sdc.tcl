# Reads the top's constraints on a placed database (FAULT_TOP_DB) as they stand in the mode
# FAULT_MODE (flow unless set), and again with one SRAM data pin of a capture FIFO moved onto a
# rising-edge packer register (FAULT_PLANT=1), which the write slot exception must refuse, or
# with one scan flop's scan enable moved onto a functional register output (FAULT_PLANT=2),
# which the functional mode's false path to the scan inputs must refuse.
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_msg 1212
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $::env(FAULT_DEC_LIB)
read_db $::env(FAULT_TOP_DB)

if {$::env(FAULT_PLANT) == 1} {
  set sram_pin [get_pins {u_link0.u_capture.u_fifo.u_sram0.u_macro/wd_in[5]}]
  set packer_net [get_nets -of_objects [get_pins {u_link0.u_capture.u_packer.gen_bank[1].gen_slot[1].slot[57]$_DFF_P_/QN}]]
  disconnect_pin [get_nets -of_objects $sram_pin] $sram_pin
  connect_pin $packer_net $sram_pin
}

if {$::env(FAULT_PLANT) == 2} {
  set enable_pin [get_pins {u_link0.u_capture.u_packer.gen_bank[1].gen_slot[1].slot[57]$_DFF_P_/SE}]
  set data_net [get_nets -of_objects [get_pins {u_link0.u_capture.u_packer.gen_bank[1].gen_slot[1].slot[58]$_DFF_P_/QN}]]
  disconnect_pin [get_nets -of_objects $enable_pin] $enable_pin
  connect_pin $data_net $enable_pin
}

set ::FDT_MODE [expr {[info exists ::env(FAULT_MODE)] ? $::env(FAULT_MODE) : "flow"}]
if {[catch {source constraints/fdt_top.sdc} message]} {
  puts "FAIL: $message"
  exit 1
}
puts "constraints read"
