SHELL      := /bin/bash
ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= 6
SIGNOFF    ?= signoff
# Cores for each sign-off run of the bench and the mutants. CI runs five lanes side by side on
# 15 cores, and the top's synthesis keeps its core since the other lanes run at a lower
# priority; the top's mutants, the longest of those, take the cores that the bench and the
# partition lanes leave after about 12 minutes.
SIGNOFF_JOBS ?= 4
MUTANT_JOBS  ?= 8

export FLOW_HOME

# The included files have targets of their own, so the goal is named.
.DEFAULT_GOAL := test

include scripts/sim/sim.mk
include scripts/checks/checks.mk
include scripts/handoff/handoff.mk
include tests/cases/timing_model/case.mk

.PHONY: test signoff bench bench-top bench-dec bench-misses mutants-top top-synth-ready dec-place dec-check dec-views dec-views-ready dec-early top-abstract top-synth \
        top-floorplan top-early floorplan-check floorplan-faults lef-faults model clean

# TEST COMMAND OF CI
# Five lanes side by side (the top through floorplan, the top's early sign-off once it is
# synthesized, both levels' bench and coverage with the partition's mutants, the top's
# mutants, the partition through placement and its checks); one summary line at the end.
test:
	bash scripts/test.sh

# BENCH AND MUTANTS
# A verdict of FAIL or ERROR exits non-zero; OPEN and PARTIAL exit 0 and are printed.
bench-top:
	$(SIGNOFF) run signoff/fdt_top.toml --only lock,design,bench --out build/signoff/bench-top -j $(SIGNOFF_JOBS)

bench-dec:
	$(SIGNOFF) run signoff/fdt_dec.toml --only lock,design,bench --out build/signoff/bench-dec -j $(SIGNOFF_JOBS)

bench: bench-top bench-dec

# The top bench's listed misses, outside its runs and CI (verification note, Misses): one line
# per case, and non-zero while any fails
bench-misses:
	bash scripts/sim/bench_misses.sh build/verif/misses

mutants-top:
	$(SIGNOFF) run signoff/fdt_top.toml --only mutants --out build/signoff/mutants-top -j $(MUTANT_JOBS)

# PARTITION FLOW THROUGH PLACEMENT
dec-place:
	$(MAKE) -C flow/fdt_dec place NUM_CORES=$(NUM_CORES)

dec-check:
	$(MAKE) -C flow/fdt_dec check NUM_CORES=$(NUM_CORES)

# Placed views of the partition for the top, one corner per session, with the partition LEF
# that every stage writes alike (flow/scripts/partition_lef.tcl)
DEC_RESULTS := build/fdt_dec/results/asap7/fdt_dec/base

dec-views:
	for corner in slow fast typical; do \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/fdt_dec/config.mk \
	        NUM_CORES=$(NUM_CORES) ABSTRACT_SOURCE=3_place CORNERS=$$corner do-generate_abstract || exit 1; \
	done
	rm -rf build/fdt_dec/views build/fdt_dec/views.new
	mkdir -p build/fdt_dec/views.new
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/fdt_dec/config.mk NUM_CORES=1 \
	    run RUN_SCRIPT=$(ROOT)/flow/scripts/partition_lef_stage.tcl FDT_LEF_STAGE=3_place \
	    FDT_LEF_OUT=$(ROOT)/$(DEC_RESULTS)/fdt_dec.lef RUN_LOG_NAME_STEM=partition_lef
	cp $(DEC_RESULTS)/fdt_dec.lef $(DEC_RESULTS)/fdt_dec_slow.lib $(DEC_RESULTS)/fdt_dec_typical.lib \
	    $(DEC_RESULTS)/fdt_dec_fast.lib build/fdt_dec/views.new/
	mv build/fdt_dec/views.new build/fdt_dec/views

# For CI's top lane: wait until the dec lane has written the views, at most 40 minutes
dec-views-ready:
	for wait in $$(seq 240); do \
	    test -f build/fdt_dec/views/fdt_dec_fast.lib && exit 0; \
	    grep -q "^fail" build/checks/dec.results 2>/dev/null && { echo "the dec lane failed"; exit 1; }; \
	    sleep 10; \
	done; \
	echo "no partition views after 40 minutes"; exit 1

# For CI's early lane: wait until the top lane has synthesized the top, at most 40 minutes
top-synth-ready:
	for wait in $$(seq 240); do \
	    grep -q "^pass top-synth" build/checks/top.results 2>/dev/null && exit 0; \
	    grep -q "^fail" build/checks/top.results 2>/dev/null && { echo "the top lane failed"; exit 1; }; \
	    sleep 10; \
	done; \
	echo "no synthesized top after 40 minutes"; exit 1

dec-early:
	$(SIGNOFF) run signoff/fdt_dec.toml --early build/fdt_dec/results/asap7/fdt_dec/base/3_place.odb \
	    --out build/signoff/early-dec -j $(SIGNOFF_JOBS)

floorplan-check:
	cd $(ROOT) && CHECK_LEVEL=dec CHECK_DB=build/fdt_dec/results/asap7/fdt_dec/base/3_place.odb \
	    CHECK_CONFIG=flow/fdt_dec/config.mk openroad -no_splash -exit scripts/check_floorplan.tcl

floorplan-faults:
	bash tests/faults/floorplan_faults.sh build/fdt_top/results/asap7/fdt_top/base/2_floorplan.odb

# The top's partition LEF gate, on the top's floorplan and the placed partition's views
lef-faults:
	bash tests/faults/lef_faults.sh

# TOP
# CI's top lane runs on floorplan-level views of the partition, made from its own
# synthesis and floorplan, so that it need not wait for the partition's placement.
TOP_CI = FDT_DEC_VIEWS=$(ROOT)/build/fdt_top/abstract NUM_CORES=4

top-abstract:
	$(MAKE) -C flow/fdt_top abstract $(TOP_CI)

top-synth:
	$(MAKE) -C flow/fdt_top synth $(TOP_CI)

top-floorplan:
	$(MAKE) -C flow/fdt_top floorplan $(TOP_CI)

top-early:
	$(SIGNOFF) run signoff/fdt_top.toml --early build/fdt_top/results/asap7/fdt_top/base/1_2_yosys.v \
	    --out build/signoff/early-top

# OUTSIDE CI
# Both levels from the checkout to GDS, sign-off on each, and the own checks and
# simulations, in hours; the summary is in build/full/results.
signoff:
	bash scripts/full.sh

model:
	$(MAKE) -C model model

clean:
	rm -rf build/checks build/signoff build/fdt_dec build/fdt_top
