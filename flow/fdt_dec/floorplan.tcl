source $::env(FDT_FLOW)/fdt_dec/pins.tcl
source $::env(FDT_FLOW)/scripts/scan_swap.tcl
