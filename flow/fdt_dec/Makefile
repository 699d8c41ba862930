THIS       := $(abspath $(lastword $(MAKEFILE_LIST)))
ROOT       := $(abspath $(dir $(THIS))/../..)
FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= 6
BUILD      := $(ROOT)/build/fdt_dec
RESULTS    := $(BUILD)/results/asap7/fdt_dec/base
REPORTS    := $(BUILD)/reports/asap7/fdt_dec/base

# RTL from a commit instead of the working tree
ifneq ($(FDT_COMMIT),)
  SNAPSHOT := $(BUILD)/src/$(FDT_COMMIT)
  ORFS_VARS += FDT_RTL=$(SNAPSHOT)/rtl
endif

ORFS = cd $(ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=flow/fdt_dec/config.mk NUM_CORES=$(NUM_CORES) $(ORFS_VARS)

.PHONY: snapshot synth floorplan place ci check report early sdc clean

snapshot:
ifneq ($(FDT_COMMIT),)
	rm -rf $(SNAPSHOT) && mkdir -p $(SNAPSHOT)
	git -C $(ROOT) archive $(FDT_COMMIT) rtl | tar -x -m -C $(SNAPSHOT)
endif

synth floorplan place: snapshot
	$(ORFS) $@

# Synthesis to detailed placement stage by stage, then the placed checks. One session for all
# stages crashed in repair_design after the chains were stitched (run dec-05).
ci: place
	$(MAKE) -f $(THIS) check

# Constraint names, check_setup, placement, macros, supplies, pin sides and scan chains, in both
# sign-off modes
check:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/fdt_dec/check.tcl FDT_MODE=func RUN_LOG_NAME_STEM=check_func
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/fdt_dec/check.tcl FDT_MODE=shift RUN_LOG_NAME_STEM=check_shift

# Timing at SS, cells, congestion and the placement picture of 3_place.odb
report:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/fdt_dec/report.tcl RUN_LOG_NAME_STEM=report
	convert mvg:$(REPORTS)/fdt_dec_place.mvg PNG8:$(REPORTS)/fdt_dec_place.png

early:
	cd $(ROOT) && signoff run signoff/fdt_dec.toml -j $(NUM_CORES) --early build/fdt_dec/results/asap7/fdt_dec/base/3_place.odb \
	  --out build/fdt_dec/early

# A changed SDC into the synthesized database, ahead of do-floorplan
sdc:
	cp $(ROOT)/constraints/fdt_dec.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# One ORFS step again from the database before it, without checking dependencies
do-%:
	$(ORFS) do-$*

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects
