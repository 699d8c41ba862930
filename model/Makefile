ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MODEL := $(ROOT)/model
BUILD := $(ROOT)/build/model
RUN := $(MODEL)/run_model.sh $(BUILD)
BANK_QUEUE_DEPTH := 8
BANK_RECORD_DEPTH := 2
LIMIT := 1e-6

.PHONY: model lifecycle pipeline sizing clean

model: lifecycle pipeline sizing
	@echo
	@cat $(BUILD)/summary.txt
	@cat $(BUILD)/sizing_check.txt

# Broken runs search with one thread, breadth first, so each finds the shortest trace and
# the same state count every time.
BROKEN := THREADS=1 $(RUN)

# TAG LIFECYCLE
# The runs after the first break one assumption each and must find the wrong pair.
lifecycle:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/summary.txt
	THREADS=2 $(RUN) tag_lifecycle $(MODEL)/tag_lifecycle.m pass
	$(BROKEN) tag_lifecycle.no_time_check $(MODEL)/tag_lifecycle.m \
	    "completion paired with another transaction's request" TIME_CHECK=false
	$(BROKEN) tag_lifecycle.reuse_same_cycle $(MODEL)/tag_lifecycle.m \
	    "completion paired with another transaction's request" REUSE_GAP=0
	$(BROKEN) tag_lifecycle.completion_first $(MODEL)/tag_lifecycle.m \
	    "completion paired with another transaction's request" OWN_REQUEST_FIRST=false

# BANK PIPELINE
# The plan's rules, then the first banked version with its two-cycle interlock. Each broken
# run restores one wrong rule on a queue of 2.

pipeline: lifecycle
	THREADS=4 $(RUN) tracker_pipeline $(MODEL)/tracker_pipeline.m pass
	THREADS=4 $(RUN) tracker_pipeline.interlock $(MODEL)/tracker_pipeline.m pass \
	    INTERLOCK=2 HEAD_WAIT_LIMIT=2 REQUEST_BYPASS=false COMPLETION_BYPASS=false SECOND_STAYS=false
	$(BROKEN) tracker_pipeline.second_same_index $(MODEL)/tracker_pipeline.m \
	    "completion disagrees with the reference on pairing" QUEUE_DEPTH=2 SECOND_OTHER_INDEX=false
	$(BROKEN) tracker_pipeline.no_request_bypass $(MODEL)/tracker_pipeline.m \
	    "request disagrees with the reference on displacement" QUEUE_DEPTH=2 REQUEST_BYPASS=false
	$(BROKEN) tracker_pipeline.no_completion_bypass $(MODEL)/tracker_pipeline.m \
	    "completion disagrees with the reference on pairing" QUEUE_DEPTH=2 COMPLETION_BYPASS=false
	$(BROKEN) tracker_pipeline.clear_wins $(MODEL)/tracker_pipeline.m \
	    "a settled entry belongs to exactly the last request written" QUEUE_DEPTH=2 SET_WINS=false
	$(BROKEN) tracker_pipeline.timestamp_order $(MODEL)/tracker_pipeline.m \
	    "request disagrees with the reference on displacement" QUEUE_DEPTH=2 DIRECTION_ORDER=false

# BANK QUEUE SIZING
# The planned depths must lose under one lookup and one pair record in a million at full
# rate with equal shares of requests and completions.
sizing: $(BUILD)/bank_queue
	$(BUILD)/bank_queue > $(BUILD)/bank_queue.txt
	@cat $(BUILD)/bank_queue.txt
	awk -v queue=$(BANK_QUEUE_DEPTH) -v record=$(BANK_RECORD_DEPTH) -v limit=$(LIMIT) \
	    -f $(MODEL)/sizing_check.awk $(BUILD)/bank_queue.txt > $(BUILD)/sizing_check.txt; \
	    status=$$?; cat $(BUILD)/sizing_check.txt; exit $$status

$(BUILD)/bank_queue: $(MODEL)/bank_queue.c
	@mkdir -p $(BUILD)
	cc -O2 -Wall -Wextra -o $@ $<

clean:
	rm -rf $(BUILD)
