export DESIGN_NAME     = divided_part
export DESIGN_NICKNAME = divided_part
export PLATFORM        = asap7

export CASE_DIR  := $(abspath $(dir $(DESIGN_CONFIG)))
export CASE_ROOT := $(abspath $(CASE_DIR)/../../..)
export WORK_HOME ?= $(CASE_ROOT)/build/timing_model/part

export VERILOG_FILES = $(CASE_DIR)/divided_part.sv $(CASE_ROOT)/rtl/fdt_half_div.sv $(CASE_ROOT)/rtl/fdt_clk_mux.sv
export SDC_FILE      = $(CASE_DIR)/divided_part.sdc

export CORNER             = WC
export SYNTH_HDL_FRONTEND = slang
export CORE_UTILIZATION   = 20
export PLACE_DENSITY      = 0.5
