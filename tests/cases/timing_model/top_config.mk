export DESIGN_NAME     = divided_top
export DESIGN_NICKNAME = divided_top
export PLATFORM        = asap7

export CASE_DIR  := $(abspath $(dir $(DESIGN_CONFIG)))
export CASE_ROOT := $(abspath $(CASE_DIR)/../../..)
export WORK_HOME ?= $(CASE_ROOT)/build/timing_model/top

# The partition stays a black box, as the top sees it through its view.
export VERILOG_FILES = $(CASE_DIR)/divided_top.sv $(CASE_DIR)/divided_part.sv \
                       $(CASE_ROOT)/rtl/fdt_half_div.sv $(CASE_ROOT)/rtl/fdt_clk_mux.sv
export SDC_FILE          = $(CASE_DIR)/divided_top.sdc
export SYNTH_BLACKBOXES  = divided_part

export CORNER             = WC
export SYNTH_HDL_FRONTEND = slang
