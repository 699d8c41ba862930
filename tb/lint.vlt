`verilator_config

// Kit cell models are read for the clock gate and clock mux cells only
lint_off -file "*/platforms/asap7/*"
lint_off -rule SPECIFYIGN -file "*/platforms/asap7/*"

// The kit cell models carry a timescale and the RTL has none by rule
lint_off -rule TIMESCALEMOD

// Byte address bits 1:0 are ignored, and no register is wider than 16 bits on write
lint_off -rule UNUSEDSIGNAL -file "*rtl/fdt_regs.sv" -match "*'apb_paddr'[1:0]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/fdt_regs.sv" -match "*'apb_pwdata'[31:16]*"

// Scan chains are joined to the scan ports in the layout
lint_off -rule UNUSEDSIGNAL -file "*rtl/fdt_top.sv" -match "*'scan_in'[22:16]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/fdt_dec.sv" -match "*'scan_in'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/fdt_top.sv" -match "*'scan_out'*"

// Sideband bits 15:6 are reserved and ignored
lint_off -rule UNUSEDSIGNAL -file "*rtl/fdt_dec.sv" -match "*'flit_sb'[15:6]*"

// The top has no timestamp counter to clear with the honoured strobe
lint_off -rule PINCONNECTEMPTY -file "*rtl/fdt_top.sv" -match "*'strobe_honoured'*"

// The capture unit takes its SRAM slots from the /4 count alone
lint_off -rule UNUSEDSIGNAL -file "*rtl/fdt_capture.sv" -match "*'half_state'*"

// Bits 1:0 of an entry position in the record buffer are the bank number itself
lint_off -rule UNUSEDSIGNAL -file "*rtl/fdt_capture_buffer.sv" -match "*'write_entry'[1:0]*"
