# DESIGN
export DESIGN_NAME     = fdt_dec
export DESIGN_NICKNAME = fdt_dec
export PLATFORM        = asap7

export FDT_ROOT  := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FDT_FLOW  := $(FDT_ROOT)/flow
export WORK_HOME ?= $(FDT_ROOT)/build/fdt_dec

# FDT_RTL can name a snapshot of rtl/ taken from a commit.
export FDT_RTL ?= $(FDT_ROOT)/rtl
export VERILOG_FILES ?= $(sort $(wildcard $(FDT_RTL)/fdt_dec*.sv)) \
                        $(addprefix $(FDT_RTL)/,fdt_half_div.sv fdt_clk_mux.sv fdt_clk_gate.sv \
                                                fdt_reset_sync.sv fdt_sync.sv)
export SDC_FILE = $(FDT_ROOT)/constraints/fdt_dec.sdc
export FDT_MODE ?= flow

# LIBRARIES AND CORNERS
# The first flavour gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# Only for the typical view of the partition
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# DFFHQx4 and DFFLQx4 have no scan twin, so flops map to the QN cells that the scan swap replaces.
# The platform assigns this list after the design, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*

# SYNTHESIS
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# FLOORPLAN
# About 54% of the core for the cells placed at LANE_QUEUE_DEPTH 8 (run dec-05), in the plan's 85:97 proportions
export DIE_AREA  = 0 0 91.368 103.68
export CORE_AREA = 1.08 1.08 90.288 102.6
export MAX_ROUTING_LAYER = M6
export POST_FLOORPLAN_TCL = $(FDT_FLOW)/fdt_dec/floorplan.tcl
export PDN_TCL            = $(FDT_FLOW)/fdt_dec/pdn.tcl

# SCAN
export FDT_SCAN_ENABLE = scan_en
export FDT_SCAN_IN     = scan_in
export FDT_SCAN_OUT    = scan_out
export FDT_SCAN_GROUPS = {{clk_half clk_core} 0 4}
export FDT_SCAN_SKIP   =
export FDT_SCAN_BUFFER = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG)

# PLACEMENT
export SKIP_REPORT_METRICS  = 1
export PLACE_DENSITY        = 0.62
export PRE_GLOBAL_PLACE_TCL  = $(FDT_FLOW)/fdt_dec/south_strip.tcl
export POST_GLOBAL_PLACE_TCL = $(FDT_FLOW)/fdt_dec/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FDT_FLOW)/fdt_dec/detail_place.tcl

# CLOCK TREE
# One register tree from the clk_core pin at the north centre. The trunk nets are moved to M5
# and M6 with double width and spacing after the tree is built, and timing is repaired there
# with the constraints read again against the built tree.
export PRE_CTS_TCL            = $(FDT_FLOW)/fdt_dec/clock_tree.tcl
export POST_CTS_TCL           = $(FDT_FLOW)/fdt_dec/clock_repair.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                                -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx24_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export MIN_CLK_ROUTING_LAYER  = M5
export FDT_SDC                = $(SDC_FILE)
export SETUP_SLACK_MARGIN     = 20
export HOLD_SLACK_MARGIN      = 2
# Hold repair on the tree and on the global routes may use the kit's hold buffers, as the top's
# does. With BUFx2 alone the flit inputs took about 2,500 buffers next to the south edge.
export FDT_HOLD_CELLS        ?= */HB*xp67_ASAP7_75t_*
