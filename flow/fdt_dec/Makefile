THIS       := $(abspath $(lastword $(MAKEFILE_LIST)))
ROOT       := $(abspath $(dir $(THIS))/../..)
FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= 6
# The work folder follows WORK_HOME when it is set, as the flow's config does.
BUILD      := $(or $(WORK_HOME),$(ROOT)/build/fdt_dec)
RESULTS    := $(BUILD)/results/asap7/fdt_dec/base
REPORTS    := $(BUILD)/reports/asap7/fdt_dec/base

# RTL from a commit instead of the working tree
ifneq ($(FDT_COMMIT),)
  SNAPSHOT := $(BUILD)/src/$(FDT_COMMIT)
  ORFS_VARS += FDT_RTL=$(SNAPSHOT)/rtl
endif

ORFS = cd $(ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=flow/fdt_dec/config.mk NUM_CORES=$(NUM_CORES) $(ORFS_VARS)

# The stages after placement run on eight cores, whatever CI gives the stages before.
LAYOUT_CORES ?= 8
LAYOUT_ORFS = cd $(ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=flow/fdt_dec/config.mk NUM_CORES=$(LAYOUT_CORES) $(ORFS_VARS)
VIEWS ?= $(BUILD)/views
# views of an earlier stage with its tree built (see views.tcl), into a folder of their own
FDT_VIEW_STAGE ?=

.PHONY: snapshot synth floorplan place ci check report early sdc clean cts route shift-hold final views gds signoff scan-hops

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

# LAYOUT AFTER PLACEMENT
# Each session loads one corner. With both loaded, OpenSTA gives the divided clock the other
# corner's delay up to its divider, so the tree and setup repair run at the slow corner and hold
# repair at the fast corner.
cts:
	$(LAYOUT_ORFS) do-4_1_cts CORNERS=slow
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/hold_repair.tcl CORNERS=fast FDT_HOLD_STAGE=4_1_cts \
	  RUN_LOG_NAME_STEM=4_2_hold

route:
	$(LAYOUT_ORFS) do-5_1_grt CORNERS=slow
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/hold_repair.tcl CORNERS=fast FDT_HOLD_STAGE=5_1_grt \
	  RUN_LOG_NAME_STEM=5_1_hold
	$(LAYOUT_ORFS) do-5_2_route
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_pre_eco.odb
	$(LAYOUT_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# Scan shift hold repair on the routed database, ahead of fill, from the copy that route
# leaves. A route that stops with DRT-1231 runs again with that pin's net unrouted, up to four
# attempts. Every such attempt so far stopped in its third pass (runs dec-09 and dec-11), so
# the route now starts from the guides alone unless FDT_ECO_UNROUTE is set to listed.
FDT_ECO_UNROUTE ?= all
export FDT_ECO_UNROUTE

shift-hold:
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/extract.tcl RUN_LOG_NAME_STEM=5_2_extract
	rm -f $(RESULTS)/5_2_eco_strip.txt
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(ROOT)/flow/fdt_dec/hold_eco.tcl CORNERS="slow fast" RUN_LOG_NAME_STEM=5_2_eco
	for attempt in 1 2 3 4; do \
	  $(LAYOUT_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route_$$attempt && break; \
	  grep -q "FLW-0921" $(BUILD)/logs/asap7/fdt_dec/base/5_2_eco_route_$$attempt.log && [ $$attempt -lt 4 ] || exit 1; \
	done
	$(LAYOUT_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

final:
	$(LAYOUT_ORFS) do-finish do-gds
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(ROOT)/flow/fdt_dec/picture.tcl RUN_LOG_NAME_STEM=picture
	convert mvg:$(REPORTS)/fdt_dec_final.mvg PNG8:$(REPORTS)/fdt_dec_final.png

# Hold of every scan input at FF by hop kind (within a leaf, to another leaf, to another clock
# gate) on a tree database, in the flow's mode and in scan shift, with a table in the reports
FDT_HOPS_STAGE ?= 4_1_cts
scan-hops:
	for mode in flow shift; do \
	  $(LAYOUT_ORFS) run RUN_SCRIPT=$(ROOT)/flow/fdt_dec/scan_hops.tcl CORNERS=fast FDT_HOPS_STAGE=$(FDT_HOPS_STAGE) \
	    FDT_HOPS_MODE=$$mode RUN_LOG_NAME_STEM=scan_hops_$$mode || exit 1; \
	done

# Timing views from the routed database, one corner a session, with the netlist and the LEF
views:
	rm -rf $(VIEWS).new
	for corner in slow fast typical; do \
	  $(LAYOUT_ORFS) run RUN_SCRIPT=$(ROOT)/flow/fdt_dec/views.tcl CORNERS=$$corner FDT_VIEW_DIR=$(VIEWS).new FDT_VIEW_STAGE=$(FDT_VIEW_STAGE) \
	    RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	rm -rf $(VIEWS) && mv $(VIEWS).new $(VIEWS)

# Synthesis to GDS and views, with the scan shift hold ECO on the routed database (run dec-12
# routed it clean from the guides), then the whole sign-off run
gds: place
	$(MAKE) -f $(THIS) cts route shift-hold final views

signoff:
	cd $(ROOT) && signoff run signoff/fdt_dec.toml -j $(LAYOUT_CORES) --out build/signoff/dec-full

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
