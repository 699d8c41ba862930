SHELL      := /bin/bash
ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= 6
SIGNOFF    ?= signoff
CHECKS     := build/checks

export FLOW_HOME

.PHONY: test bench bench-top bench-dec mutants-top dec-place dec-check dec-views dec-early top-synth \
        top-early floorplan-check floorplan-faults model unit signoff clean

# TEST COMMAND OF CI
# Each step runs even if an earlier one failed; the summary line counts them.
TEST_STEPS := bench-top bench-dec dec-place dec-check dec-early floorplan-check floorplan-faults top-early

test:
	@mkdir -p $(CHECKS)
	@pass=0; fail=0; failed=""; \
	for step in $(TEST_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step > $(CHECKS)/$$step.log 2>&1; then \
	        pass=$$((pass + 1)); echo "ok: $$step"; \
	    else \
	        fail=$$((fail + 1)); failed="$$failed $$step"; echo "FAILED: $$step"; tail -n 30 $(CHECKS)/$$step.log; \
	    fi; \
	    grep -h -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" $(CHECKS)/$$step.log || true; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

# BENCH AND MUTANTS
# A verdict of FAIL or ERROR exits non-zero; OPEN and PARTIAL exit 0 and are printed.
bench-top:
	$(SIGNOFF) run signoff/fdt_top.toml --only lock,design,bench --out build/signoff/bench-top

bench-dec:
	$(SIGNOFF) run signoff/fdt_dec.toml --only lock,design,bench --out build/signoff/bench-dec

bench: bench-top bench-dec

mutants-top:
	$(SIGNOFF) run signoff/fdt_top.toml --only mutants --out build/signoff/mutants-top

# PARTITION FLOW THROUGH PLACEMENT
dec-place:
	$(MAKE) -C flow/fdt_dec place NUM_CORES=$(NUM_CORES)

dec-check:
	$(MAKE) -C flow/fdt_dec check NUM_CORES=$(NUM_CORES)

# Placed views of the partition for the top, one corner per session
DEC_RESULTS := build/fdt_dec/results/asap7/fdt_dec/base

dec-views:
	for corner in slow fast; do \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/fdt_dec/config.mk \
	        NUM_CORES=$(NUM_CORES) ABSTRACT_SOURCE=3_place CORNERS=$$corner do-generate_abstract || exit 1; \
	done
	mkdir -p build/fdt_dec/views
	cp $(DEC_RESULTS)/fdt_dec.lef $(DEC_RESULTS)/fdt_dec_slow.lib $(DEC_RESULTS)/fdt_dec_fast.lib build/fdt_dec/views/

dec-early:
	$(SIGNOFF) run signoff/fdt_dec.toml --early build/fdt_dec/results/asap7/fdt_dec/base/3_place.odb \
	    --out build/signoff/early-dec

floorplan-check:
	cd $(ROOT) && CHECK_LEVEL=dec CHECK_DB=build/fdt_dec/results/asap7/fdt_dec/base/3_place.odb \
	    CHECK_CONFIG=flow/fdt_dec/config.mk openroad -no_splash -exit scripts/check_floorplan.tcl

floorplan-faults:
	bash tests/faults/floorplan_faults.sh

# TOP
top-synth:
	$(MAKE) -C flow/fdt_top synth NUM_CORES=$(NUM_CORES)

top-early: top-synth
	$(SIGNOFF) run signoff/fdt_top.toml --early build/fdt_top/results/asap7/fdt_top/base/1_2_yosys.v \
	    --out build/signoff/early-top

# OUTSIDE CI
model:
	$(MAKE) -C model model

clean:
	rm -rf build/checks build/signoff build/fdt_dec build/fdt_top
