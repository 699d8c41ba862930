TIMING_MODEL_CASE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: timing-model-case

# Partition views from write_timing_model with a clock divided inside, in build/timing_model
timing-model-case:
	bash $(TIMING_MODEL_CASE)/run.sh
