ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MODEL := $(ROOT)/model
BUILD := $(ROOT)/build/model
RUN := THREADS=2 $(MODEL)/run_model.sh $(BUILD)
PLANNED_DEPTH := 16

.PHONY: model lifecycle pipeline buffer clean

model: lifecycle pipeline buffer
	@echo
	@cat $(BUILD)/summary.txt

# TAG LIFECYCLE
# The runs after the first break one assumption each and must find the wrong pair.
lifecycle:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/summary.txt
	$(RUN) tag_lifecycle $(MODEL)/tag_lifecycle.m pass
	$(RUN) tag_lifecycle.no_time_check $(MODEL)/tag_lifecycle.m \
	    "completion paired with another transaction's request" TIME_CHECK=false
	$(RUN) tag_lifecycle.reuse_same_cycle $(MODEL)/tag_lifecycle.m \
	    "completion paired with another transaction's request" REUSE_GAP=0
	$(RUN) tag_lifecycle.completion_first $(MODEL)/tag_lifecycle.m \
	    "completion paired with another transaction's request" OWN_REQUEST_FIRST=false

# TRACKER PIPELINE
# The first run has the corrected interlock and group order. The others restore the
# plan's rules, or drop part of the interlock, and must find the divergence.
pipeline: lifecycle
	$(RUN) tracker_pipeline $(MODEL)/tracker_pipeline.m pass
	$(RUN) tracker_pipeline.plan_interlock $(MODEL)/tracker_pipeline.m \
	    "request disagrees with the reference on displacement" SAME_CYCLE_BLOCK=false
	$(RUN) tracker_pipeline.plan_group_order $(MODEL)/tracker_pipeline.m \
	    "request disagrees with the reference on displacement" LANE_ORDER=false
	$(RUN) tracker_pipeline.hold_t1_only $(MODEL)/tracker_pipeline.m \
	    "request disagrees with the reference on displacement" COMPLETION_HOLD=1

# CONFLICT BUFFER SIZING
# The planned depth must lose under one lookup in a million with the plan's structure.
buffer: $(BUILD)/conflict_buffer
	$(BUILD)/conflict_buffer | tee $(BUILD)/conflict_buffer.txt
	@awk -v depth=$(PLANNED_DEPTH) '$$1 == "structure" { structure = $$2 } \
	    structure == "plan" && $$1 == depth && NF == 5 { found = 1; rate = $$4 } \
	    END { if (!found) { print "conflict buffer: no row for depth " depth; exit 1 } \
	          if (rate + 0 >= 1e-6) { print "conflict buffer: depth " depth " loses " rate; exit 1 } \
	          print "conflict buffer: depth " depth " loses " rate " of lookups" }' \
	    $(BUILD)/conflict_buffer.txt

$(BUILD)/conflict_buffer: $(MODEL)/conflict_buffer.c
	@mkdir -p $(BUILD)
	cc -O2 -Wall -Wextra -o $@ $<

clean:
	rm -rf $(BUILD)
