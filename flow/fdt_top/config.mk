export DESIGN_NAME = fdt_top
export DESIGN_NICKNAME = fdt_top
export PLATFORM = asap7
export FLOW_VARIANT ?= base

FDT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FDT_SCRIPTS = $(FDT_ROOT)/flow/scripts
PLATFORM_HOME = $(FLOW_HOME)/platforms/asap7

# PARTITION VIEWS
# The partition's own abstract is used once its flow has written one. Until then the
# top runs on a floorplan-level abstract built in its own build folder.
FDT_DEC_VIEWS ?= $(firstword $(wildcard $(FDT_ROOT)/build/fdt_dec/views) $(FDT_ROOT)/build/fdt_top/abstract)
export FDT_DEC_LEF = $(FDT_DEC_VIEWS)/fdt_dec.lef
export FDT_DEC_LIB = $(FDT_DEC_VIEWS)/fdt_dec_slow.lib

# SYNTHESIS
# fdt_dec is read from its Liberty view alone, as a black box with the view's ports.
export VERILOG_FILES = $(filter-out $(FDT_ROOT)/rtl/fdt_dec%,$(sort $(wildcard $(FDT_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 888.8
export SDC_FILE = $(FDT_ROOT)/constraints/fdt_top.sdc
export FDT_MODE = flow

export ADDITIONAL_LEFS = $(PLATFORM_HOME)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_HOME)/lef/fakeregfile_128x64.lef \
                         $(FDT_DEC_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_HOME)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_HOME)/lib/NLDM/fakeregfile_128x64.lib \
                         $(FDT_DEC_LIB)
export GDS_ALLOW_EMPTY = fake.*
# The partition's layout is streamed into the top's GDS as its own cell.
export FDT_DEC_GDS ?= $(FDT_ROOT)/build/fdt_dec/results/asap7/fdt_dec/base/6_final.gds
export ADDITIONAL_GDS = $(FDT_DEC_GDS)

# DFFHQx4 and DFFLQx4 have no scan twin. The platform assigns this list after the design.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*

# FLOORPLAN
# Partitions in a row on the south edge at y = 4 um, 12 um channels, the row centred.
# With hold lists of 16 entries the top's cells take 62,226 um2 outside the partitions, 77.6%
# of the core outside them on a die of 489.2 x 244.6 um, where the tree stage's detailed
# placement found no room for 17 cells (run top-57). The die is 529.2 x 264.6 um, for about
# 62% placed. A die within the limits' goal of 86,000 um2 would hold the top's cells at
# about 130% (plan, Sizes and margins).
export DIE_AREA = 0 0 529.2 264.6
export CORE_AREA = 1.08 1.08 528.12 263.52
export FOOTPRINT_TCL = $(FDT_SCRIPTS)/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FDT_SCRIPTS)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FDT_SCRIPTS)/top_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SCAN
# Six core family chains on scan_in[21:16] and one pclk chain on scan_in[22]. The first
# stage of every synchronizer stays plain.
export FDT_SCAN_ENABLE = scan_en
export FDT_SCAN_IN = scan_in
export FDT_SCAN_OUT = scan_out
export FDT_SCAN_GROUPS = {{clk_core clk_half clk_qtr} 16 6} {{pclk} 22 1}
export FDT_SCAN_SKIP = *_sync.stage1*
# The divider registers are clocked from trunk taps well ahead of the leaves, so each ends
# its chain. The patterns match the registers alone (u_qtr_div.qtr$_SDFF_PP0_, not
# u_qtr_div.qtr_phase), with ? for the dollar sign.
export FDT_SCAN_LAST = u_half_div.half_state?_* u_qtr_div.qtr?_*
export FDT_SCAN_BUFFER = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG)
export FDT_PARTITION_CHAINS = 4
export FDT_SCAN_ENABLE_TILE = 32

# PLACEMENT
# Timing-driven global placement crashed in its rebuffering (RequiredCmp::requiredsSave,
# signal 6) after 38 minutes on this netlist, so the top is placed for wire length and
# routability, and repaired in the resize step.
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FDT_SCRIPTS)/top_scan_stitch.tcl
export SKIP_REPORT_METRICS = 1

# CORNERS
# The later stages run one corner a session (see the Makefile), each with the macros' and the
# partition's views of that corner.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_HOME)/lib/NLDM/fakeram7_256x256.lib \
                        $(PLATFORM_HOME)/lib/NLDM/fakeregfile_128x64.lib $(FDT_DEC_VIEWS)/fdt_dec_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_HOME)/lib/NLDM/fakeram7_256x256.lib \
                        $(PLATFORM_HOME)/lib/NLDM/fakeregfile_128x64.lib $(FDT_DEC_VIEWS)/fdt_dec_fast.lib

# CLOCK TREE
# A fixed clk_core trunk from the pin at the north centre to eight split taps on a spine, the
# four partition pins and a divider node (top_clock_tree.tcl), register trees built below each
# tap's gate, rising and falling branches, then delay at the dividers, gates, branches and
# partition pins and SRAM retaps after the tree (top_clock_repair.tcl), and setup repaired
# against the built tree.
export PRE_CTS_TCL            = $(FDT_SCRIPTS)/top_clock_tree.tcl
export POST_CTS_TCL           = $(FDT_SCRIPTS)/top_clock_repair.tcl
# The tree builder's latency balancing is left out. It put about seven delay buffers in front of
# the register tree at every trunk tap to match the clock gates' subtrees (run top-33). The
# gates now have a branch of their own at each tap, and the free registers' branch is delayed
# after the tree by the gated branch's extra depth.
# Each leaf cluster spans at most FDT_CTS_DIAMETER um. Without the bound one clk_half leaf took 16
# registers in a row 204 um long, and the free branches' long leaves put their registers up to
# 110 ps after the gated registers that feed them, which cost 13,675 hold buffers (run top-41).
# With the bound, two of the builder's dummy loads (CKINVDCx20) at the east die edge found no room
# in the tree stage's detailed placement (DPL-0036, first try of run top-43), so the builder adds
# none; the delay chains after the tree balance the groups. FDT_CTS_EXTRA takes further options
# of the tree builder for a trial.
FDT_CTS_DIAMETER ?= 40
FDT_CTS_EXTRA ?=
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_max_diameter $(FDT_CTS_DIAMETER) \
                                -dont_use_dummy_load $(FDT_CTS_EXTRA) \
                                -no_insertion_delay -repair_clock_nets -apply_ndr none \
                                -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx24_ASAP7_75t_SL
# The trunk spine runs below the capture FIFOs' SRAMs (y = 158.4 um), so that its taps sit
# between the receive strip and the tracker banks.
export FDT_TRUNK_SPINE_Y     ?= 150
# Each partition clock pin is brought to the mean of the top's clk_core sinks (late arrival
# at SS) less the partition's own insertion from its view (259.4 ps) plus this offset (ps). Behind
# its pin the partition's clk_core sinks arrive 215.6 to 275.7 ps late (own check on run top-37's
# tree), so their midpoint lies 259.4 - 275.7 + 60.1 / 2 = 13.7 ps short of the view's
# insertion, and this offset centres them on the top's.
export FDT_PARTITION_OFFSET  ?= 14
# A register later than the tree's target by more than this (ps) moves to a nearer leaf
export FDT_LATE_SINK_MARGIN ?= 40
export SKIP_CTS_REPAIR_TIMING = 1
export MIN_CLK_ROUTING_LAYER  = M5
export FDT_SDC                = $(SDC_FILE)
export FDT_CLOCK_MUXES        = u_half_div.u_clk_mux.u_ao u_qtr_div.u_clk_mux.u_ao
export FDT_CLOCK_MUXES_CLOCKS = u_half_div.u_clk_mux.u_ao clk_half u_qtr_div.u_clk_mux.u_ao clk_qtr
export SETUP_SLACK_MARGIN     = 20
# Repair works on the worst 5% of the failing endpoints, except in the sessions that
# FDT_SETUP_MAX_ITERATIONS bounds (below). With all 7,930 of run top-09 it made 500 rounds in
# 20 minutes without moving the worst slack.
export TNS_END_PERCENT        = 5
export HOLD_SLACK_MARGIN      = 2
# Hold repair (tree stage, global routes, scan shift, ECO) may use the kit's hold buffers,
# which the platform's dont-use list holds back (flow/scripts/hold_cells.tcl, run top-45).
export FDT_HOLD_CELLS        ?= */HB*xp67_ASAP7_75t_*
# Setup repair after the tree was still moving at -138 ps after about 780 iterations in run
# top-18, where the compare paths need more than sizing (plan, Sizes and margins). The bound
# is passed as -max_iterations, which the installed OpenROAD (26Q2) checks only within one
# endpoint: with 5% of the failing endpoints the tree stage of run top-63 went past iteration
# 2,400 at the same worst slack, as those of top-60 and top-62 went past 1,500, and each was
# stopped by hand. With the bound set, the tree and global route sessions therefore repair the
# worst endpoint alone (-repair_tns 0), and the ECO on the routed database works on the rest.
export FDT_SETUP_MAX_ITERATIONS ?= 1000

# ROUTING
# Global route allows overflow, so that a congested trial still ends with its map. After each
# set of extra iterations the global router takes the trunk rule off the clock nets in
# congested gcells and starts again (an hour a set of ten in run top-17). The detailed router's
# antenna rounds cost another pass at this size, and sign-off judges no antenna rule here.
# With the trunk rule kept, the router took it off 411 clock nets in 29 batches over an hour
# and had not ended (run top-20), so it is taken off ahead of global route
# (flow/scripts/top_route_rules.tcl) until the overflow is gone; FDT_TRUNK_RULE=on keeps it.
# Without the batches, ten extra iterations take minutes.
export FDT_GRT_ITERATIONS ?= 10
export GLOBAL_ROUTE_ARGS = -congestion_iterations $(FDT_GRT_ITERATIONS) -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FDT_SCRIPTS)/top_route_rules.tcl
export FDT_TRUNK_RULE ?= off
export SKIP_INCREMENTAL_REPAIR = 1
# Repair after global route runs in flow/scripts/top_global_route.tcl instead, whose
# incremental routes allow the overflow; FDT_GRT_REPAIR=0 leaves it out (as in run top-20).
export FDT_GRT_REPAIR ?= 1
# The banked top routes globally with no overflow, so detailed route runs to the router's own
# end. Its first two passes took 43 and 32 minutes on ten threads (run top-32).
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
