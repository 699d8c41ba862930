# OWN SIMULATIONS
# Icarus runs outside sign-off: unknown outputs after reset, the six dividers, scan shift.
SIM_DIR     := build/verif
SIM_CELLS   := $(SIM_DIR)/cells
SIM_DEC_DB  ?= build/fdt_dec/results/asap7/fdt_dec/base/3_place.odb
SIM_TOP_DB  ?= build/fdt_top/results/asap7/fdt_top/base/3_place.odb
SIM_MACROS  := tb/macros/fakeram7_256x256.sv tb/macros/fakeregfile_128x64.sv
DEC_SYNTH   := build/fdt_dec/results/asap7/fdt_dec/base/1_2_yosys.v
TOP_SYNTH   := build/fdt_top/results/asap7/fdt_top/base/1_2_yosys.v

export SIM_CELLS

.PHONY: sim-cells xcheck-dec xcheck-top xcheck-dec-synth xcheck-top-synth dividers scan-dec scan-top \
        sim-faults fifo-slot sim-own unit coverage-dec coverage-top mutants-dec

# The last model the script writes stands for the set.
$(SIM_CELLS)/SIMPLE_RVT_TT_201020_SL.v: scripts/sim/kit_cells.sh
	bash scripts/sim/kit_cells.sh $(SIM_CELLS)

sim-cells: $(SIM_CELLS)/SIMPLE_RVT_TT_201020_SL.v

# Each level's RTL, flattened by Yosys for Icarus
FLAT_DEC := $(SIM_DIR)/flat/fdt_dec_rtl.v
FLAT_TOP := $(SIM_DIR)/flat/fdt_top_rtl.v

$(FLAT_DEC): designs/fdt_dec.json $(wildcard rtl/*.sv)
	bash scripts/sim/flat_rtl.sh fdt_dec $@

$(FLAT_TOP): designs/fdt_top.json $(wildcard rtl/*.sv) $(SIM_MACROS)
	bash scripts/sim/flat_rtl.sh fdt_top $@

# UNKNOWN OUTPUTS AFTER RESET
xcheck-dec: sim-cells $(FLAT_DEC)
	bash scripts/sim/icarus.sh $(SIM_DIR)/xcheck/dec_rtl.log fdt_dec_xcheck_tb XCHECK -- \
	    $(SIM_CELLS)/*_R.v $(FLAT_DEC) tb/fdt_dec_xcheck_tb.sv

xcheck-top: sim-cells $(FLAT_TOP)
	bash scripts/sim/icarus.sh $(SIM_DIR)/xcheck/top_rtl.log fdt_top_xcheck_tb XCHECK -- \
	    $(SIM_CELLS)/*_R.v $(FLAT_TOP) tb/fdt_top_xcheck_tb.sv

xcheck-dec-synth: sim-cells
	bash scripts/sim/icarus.sh $(SIM_DIR)/xcheck/dec_synth.log fdt_dec_xcheck_tb XCHECK -- \
	    $(SIM_CELLS)/*.v $(DEC_SYNTH) tb/fdt_dec_xcheck_tb.sv

xcheck-top-synth: sim-cells
	bash scripts/sim/icarus.sh $(SIM_DIR)/xcheck/top_synth.log fdt_top_xcheck_tb XCHECK -- \
	    $(SIM_CELLS)/*.v $(SIM_MACROS) $(DEC_SYNTH) $(TOP_SYNTH) tb/fdt_top_xcheck_tb.sv

# DIVIDERS IN PHASE
dividers: sim-cells $(FLAT_TOP)
	bash scripts/sim/icarus.sh $(SIM_DIR)/dividers/run.log fdt_divider_tb DIVIDERS -- \
	    $(SIM_CELLS)/*_R.v $(FLAT_TOP) tb/fdt_divider_tb.sv

# SCAN SHIFT
scan-dec: sim-cells
	bash scripts/sim/scan_shift.sh fdt_dec $(SIM_DEC_DB) $(SIM_DIR)/scan/fdt_dec

scan-top: sim-cells
	bash scripts/sim/scan_shift.sh fdt_top $(SIM_TOP_DB) $(SIM_DIR)/scan/fdt_top $(SIM_DEC_DB)

# Each check above fails on a fault planted in a copy. The scan fault edits the partition's
# traced netlist.
sim-faults: sim-cells scan-dec
	SCAN_NETLIST=$(SIM_DIR)/scan/fdt_dec/fdt_dec.v SCAN_EXPECT=$(SIM_DIR)/scan/fdt_dec/expect.txt \
	    bash scripts/sim/faults.sh $(SIM_DIR)/faults

# FIFO WRITE SLOT
# The bench's monitor behind the capture FIFO's hold multicycle, on the RTL and two faults
fifo-slot:
	bash tests/faults/fifo_slot_fault.sh $(SIM_DIR)/fifo_slot

sim-own: xcheck-dec xcheck-top xcheck-dec-synth xcheck-top-synth dividers scan-dec scan-top sim-faults fifo-slot

# UNIT TESTS
# Every test runs, and the target fails if any of them did.
UNIT_TESTS := fdt_capture_smoke_tb fdt_dec_smoke_tb fdt_link_smoke_tb fdt_regs_smoke_tb

unit:
	failed=0; \
	for test in $(UNIT_TESTS); do \
	    bash scripts/sim/unit.sh $$test $(SIM_DIR)/unit || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

# COVERAGE AND MUTANTS
coverage-dec:
	$(SIGNOFF) run signoff/fdt_dec.toml --only coverage --out build/signoff/coverage-dec -j $(SIGNOFF_JOBS)

coverage-top:
	$(SIGNOFF) run signoff/fdt_top.toml --only coverage --out build/signoff/coverage-top -j $(SIGNOFF_JOBS)

mutants-dec:
	$(SIGNOFF) run signoff/fdt_dec.toml --only mutants --out build/signoff/mutants-dec -j $(SIGNOFF_JOBS)
