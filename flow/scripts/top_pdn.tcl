# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2, straps on M5 and M6 as in the partitions, and the top's own M7
# straps, which carry the block pins and cross the partitions.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Default V6 arrays break the via spacing rule between M6 and M7 straps.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# PARTITIONS
# The top's M7 straps land on the partition's M6 supply pins.
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fdt_dec"} {
        lappend partitions [$inst getName]
    }
}
define_pdn_grid -name partition -voltage_domains CORE -macro -instances $partitions \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMS
# The M5 straps cross every SRAM, which blocks only M1 to M4, and drop onto its M4 pins.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeram7_256x256 fakeregfile_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# CLOCK ROOT AND REGISTER BLOCK
source [file join [file dirname [info script]] top_fixed_cells.tcl]
