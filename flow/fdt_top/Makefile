FDT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
WORK = $(FDT_ROOT)/build/fdt_top
FLOW_VARIANT ?= base
RESULTS = $(WORK)/results/asap7/fdt_top/$(FLOW_VARIANT)
# The partition's views, as the top's configuration chooses them
FDT_DEC_VIEWS ?= $(firstword $(wildcard $(FDT_ROOT)/build/fdt_dec/views) $(FDT_ROOT)/build/fdt_top/abstract)
export FDT_DEC_VIEWS

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FDT_ROOT)/flow/fdt_top/config.mk WORK_HOME=$(WORK) \
	NUM_CORES=$(NUM_CORES)

.PHONY: same-lef abstract synth floorplan place flow check timing crossing early clean cts tree hold-cts global-route route detail-route eco final gds \
	power-sources congestion

# PARTITION ABSTRACT
# Floorplan-level views of fdt_dec, from the partition's own flow run to its floorplan in
# this build folder, for use until the partition flow writes its tree-stage and routed views.
# Its LEF (flow/scripts/partition_lef.tcl) is the routed partition's, byte for byte, so that
# the top can be placed on it while the partition is built.
ABSTRACT = $(WORK)/abstract
DEC_WORK = $(WORK)/dec
DEC_RESULTS = $(DEC_WORK)/results/asap7/fdt_dec/base
DEC_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FDT_ROOT)/flow/fdt_dec/config.mk WORK_HOME=$(DEC_WORK) NUM_CORES=$(NUM_CORES)

abstract:
	$(DEC_ORFS) floorplan
	$(DEC_ORFS) ABSTRACT_SOURCE=2_floorplan do-generate_abstract
	$(DEC_ORFS) run RUN_SCRIPT=$(FDT_ROOT)/flow/scripts/partition_lef_stage.tcl FDT_LEF_STAGE=2_floorplan \
		FDT_LEF_OUT=$(DEC_RESULTS)/fdt_dec.lef RUN_LOG_NAME_STEM=partition_lef
	mkdir -p $(ABSTRACT)
	cp $(DEC_RESULTS)/fdt_dec.lef $(DEC_RESULTS)/fdt_dec_slow.lib $(DEC_RESULTS)/fdt_dec_fast.lib $(ABSTRACT)/

# TOP FLOW
# Floorplan and placement run on the synthesized netlist as it stands, so that RTL edits
# made meanwhile start no new synthesis halfway.
synth:
	$(ORFS) synth

# The partition's LEF that the floorplan reads stays in the database to the end, so a copy is
# kept in the work folder (not among the results, whose LEF files KLayout's DEF reader takes in
# with 6_final.def: a copy there stopped the GDS merge of run top-45 on a duplicate macro). The
# stages on the routed partition's timing views (eco, final) first check that those views hold
# the same LEF (partition_lef.tcl writes it alike at every stage), and stop if they do not.
BUILT_LEF = $(WORK)/fdt_dec_built_$(FLOW_VARIANT).lef

same-lef:
	@cmp $(BUILT_LEF) $(FDT_DEC_VIEWS)/fdt_dec.lef || \
	  { echo "FDT: the top was built on another partition LEF than $(FDT_DEC_VIEWS)/fdt_dec.lef"; exit 1; }

floorplan:
	mkdir -p $(WORK)
	cp $(FDT_DEC_VIEWS)/fdt_dec.lef $(BUILT_LEF)
	$(ORFS) do-floorplan

place:
	$(ORFS) do-place

flow: synth
	$(MAKE) floorplan
	$(MAKE) place

# LAYOUT AFTER PLACEMENT
# Each session loads one corner, as in the partition: the tree and setup repair at the slow
# corner, hold repair at the fast corner.
HOLD_REPAIR = $(FDT_ROOT)/flow/scripts/hold_repair.tcl

# Hold repair runs at the fast corner on the tree's database and again on the global routes.
# The banked top routes globally with no overflow (run top-29), which the incremental route
# of the second repair needs (GRT-0116 stopped it in run top-20). TOP_HOLD_REPAIR=0 leaves both
# out, and TOP_SHIFT_HOLD=0 the scan shift repair after global route.
TOP_HOLD_REPAIR ?= 1
TOP_SHIFT_HOLD ?= $(TOP_HOLD_REPAIR)

cts: tree
	$(MAKE) hold-cts

# The tree alone, which may run on the partition's tree-stage views; the hold step after it
# needs the routed partition's views, whose flit input paths carry the partition's own hold
# buffers (on the tree-stage views the top's hold step took 13,477 buffers and could not place
# them beside the flit ports, run top-44).
tree:
	$(ORFS) do-4_1_cts CORNERS=slow

hold-cts:
ifeq ($(TOP_HOLD_REPAIR),1)
	$(ORFS) run RUN_SCRIPT=$(HOLD_REPAIR) CORNERS="fast slow" FDT_HOLD_STAGE=4_1_cts RUN_LOG_NAME_STEM=4_2_hold
else
	cp $(RESULTS)/4_1_cts.odb $(RESULTS)/4_cts.odb
endif

# Global route runs in a session of its own (top_global_route.tcl), since the flow's step
# stops on the overflow in its power recovery route. Scan shift hold is repaired on the global
# routes, ahead of the one detailed route, since a second full route after an ECO on the routed
# database (as the partition makes) would take the top about three hours more.
route: global-route
	$(MAKE) detail-route

# Detailed route and fill alone, on the global routes in place
detail-route:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

global-route:
	$(ORFS) run RUN_SCRIPT=$(FDT_ROOT)/flow/scripts/top_global_route.tcl CORNERS=slow RUN_LOG_NAME_STEM=5_1_grt
ifeq ($(TOP_HOLD_REPAIR),1)
	$(ORFS) run RUN_SCRIPT=$(HOLD_REPAIR) CORNERS="fast slow" FDT_HOLD_STAGE=5_1_grt RUN_LOG_NAME_STEM=5_1_hold
endif
ifeq ($(TOP_SHIFT_HOLD),1)
	$(ORFS) run RUN_SCRIPT=$(FDT_ROOT)/flow/scripts/top_shift_hold.tcl CORNERS="slow fast" RUN_LOG_NAME_STEM=5_1_shift_hold
endif

# TIMING ECO ON THE ROUTED DATABASE
# The routed database is extracted, repaired against its parasitics in three sessions
# (top_eco.tcl: setup at SS, hold at FF, scan shift hold at FF), and routed again keeping every
# wire that the repairs left. A route that stops with DRT-1231 runs again
# with that pin's net unrouted, up to four attempts.
FDT_ECO_UNROUTE ?= listed
FDT_ECO_SETUP_MARGIN ?= 5
export FDT_ECO_UNROUTE FDT_ECO_SETUP_MARGIN

eco: same-lef
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_pre_eco.odb
	$(ORFS) run RUN_SCRIPT=$(FDT_ROOT)/flow/scripts/extract.tcl RUN_LOG_NAME_STEM=5_2_extract
	rm -f $(RESULTS)/5_2_eco_strip.txt
	$(ORFS) run RUN_SCRIPT=$(FDT_ROOT)/flow/scripts/top_eco.tcl CORNERS=slow FDT_ECO_STEP=setup RUN_LOG_NAME_STEM=5_2_eco_setup
	$(ORFS) run RUN_SCRIPT=$(FDT_ROOT)/flow/scripts/top_eco.tcl CORNERS=fast FDT_ECO_STEP=hold RUN_LOG_NAME_STEM=5_2_eco_hold
	$(ORFS) run RUN_SCRIPT=$(FDT_ROOT)/flow/scripts/top_eco.tcl CORNERS=fast FDT_ECO_STEP=shift RUN_LOG_NAME_STEM=5_2_eco_shift
	cp $(RESULTS)/5_2_eco_shift.odb $(RESULTS)/5_2_eco.odb
	for attempt in 1 2 3 4; do \
	  $(ORFS) run RUN_SCRIPT=$(FDT_ROOT)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route_$$attempt && break; \
	  grep -q "FLW-0921" $(WORK)/logs/asap7/fdt_top/$(FLOW_VARIANT)/5_2_eco_route_$$attempt.log && [ $$attempt -lt 4 ] || exit 1; \
	done
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

final: same-lef
	$(ORFS) do-finish do-gds

gds: flow
	$(MAKE) cts route eco final

# CONGESTION
# Overflow of the placed database (or of CONGESTION_STAGE, such as 4_cts) and its map, in the
# report's folder.
REPORTS = $(WORK)/reports/asap7/fdt_top/$(FLOW_VARIANT)
CONGESTION_STAGE ?= 3_place
congestion:
	$(ORFS) run RUN_SCRIPT=$(FDT_ROOT)/flow/scripts/congestion.tcl CORNERS=slow \
		FDT_CONGESTION_ITERATIONS=5 FDT_CONGESTION_STAGE=$(CONGESTION_STAGE) \
		RUN_LOG_NAME_STEM=congestion_$(CONGESTION_STAGE)
	CONGESTION_DB=$(RESULTS)/$(CONGESTION_STAGE).odb CONGESTION_REPORT=$(REPORTS)/congestion_$(CONGESTION_STAGE).rpt \
		CONGESTION_PICTURE=$(REPORTS)/congestion_$(CONGESTION_STAGE).mvg openroad -no_splash -exit -threads 1 \
		$(FDT_ROOT)/flow/scripts/congestion_picture.tcl
	convert mvg:$(REPORTS)/congestion_$(CONGESTION_STAGE).mvg $(REPORTS)/congestion_$(CONGESTION_STAGE).png

# SIGN-OFF FEED POINTS
# The chip's M8 straps cross the top's M7 straps every 21.6 um. The table replaces the end of
# the top's sign-off configuration from its marker on.
POWER_MARK = \# POWER FEED POINTS
power-sources:
	POWER_DB=$(RESULTS)/2_floorplan.odb POWER_OUT=$(WORK)/power_sources.toml POWER_LAYER=M7 \
		POWER_PITCH=21.6 POWER_OFFSET=10.8 openroad -no_splash -exit -threads 1 \
		$(FDT_ROOT)/flow/scripts/power_sources.tcl
	sed -i '/^$(POWER_MARK)/,$$d' $(FDT_ROOT)/signoff/fdt_top.toml
	{ echo '$(POWER_MARK)'; \
	  echo '# Written by make -C flow/fdt_top power-sources (flow/scripts/power_sources.tcl).'; \
	  cat $(WORK)/power_sources.toml; } >> $(FDT_ROOT)/signoff/fdt_top.toml

# FLOORPLAN AND SCAN CHECK
check:
	cd $(FDT_ROOT) && FLOW_HOME=$(FLOW_HOME) CHECK_LEVEL=top \
		CHECK_DB=$(RESULTS)/3_place.odb CHECK_CONFIG=flow/fdt_top/config.mk \
		openroad -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

# PLACED TIMING AND THE M6 LOAD OVER THE CAPTURE FIFOS
timing:
	for corner in SS FF; do \
		TIMING_DB=$(RESULTS)/3_place.odb TIMING_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
		openroad -no_splash -exit -threads 1 $(FDT_ROOT)/flow/scripts/top_timing.tcl \
		> $(WORK)/timing_$(FLOW_VARIANT)_$$corner.log 2>&1 || exit 1; \
	done

crossing:
	mkdir -p $(WORK)/route_check/$(FLOW_VARIANT)
	ROUTE_DB=$(RESULTS)/3_place.odb ROUTE_OUT=$(WORK)/route_check/$(FLOW_VARIANT) \
		openroad -no_splash -exit -threads $(NUM_CORES) \
		$(FDT_ROOT)/flow/scripts/top_fifo_crossing.tcl > $(WORK)/route_check/$(FLOW_VARIANT)/route.log 2>&1

early:
	cd $(FDT_ROOT) && signoff run signoff/fdt_top.toml --early $(RESULTS)/3_place.odb \
		--out build/fdt_top/early

clean:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects
