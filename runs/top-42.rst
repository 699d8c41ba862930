top-42: tree attempt 6 on the routed partition views, pclk balanced to its own target
=======================================================================================

top-41's netlist (synthesis of ``d00bccc``) placed again on the partition's routed views of
dec-20, in its own build folder, with the tree's pclk groups balanced to the latest pclk group
instead of the core's target (``flow/scripts/top_clock_repair.tcl`` of ``18b2a33``; the tree builder's options of ``c12a068``, without the cluster bound)::

    make -f $FLOW_HOME/Makefile ... WORK_HOME=<top-42> FDT_DEC_VIEWS=build/fdt_dec/views do-1_synth
    make -C flow/fdt_top floorplan place WORK=<top-42> NUM_CORES=6 FDT_DEC_VIEWS=build/fdt_dec/views
    make -C flow/fdt_top cts global-route WORK=<top-42> NUM_CORES=7 FDT_DEC_VIEWS=build/fdt_dec/views

Floorplan and placement took 16 minutes, the tree 36 and the hold step 45, with top-43 and the
partition's sign-off on the other cores.

=====================================  ========================  ========================
figure                                 top-41                    top-42
=====================================  ========================  ========================
setup after the tree (flow, SS)        -12.4 ps                  -13.8 ps
clk_core late insertion at SS          469.7 to 559.8 ps         491.8 to 567.1 ps
clk_core groups from the target        -56.4 to +8.3 ps          -22.5 to +7.4 ps
pclk late insertion at SS              225.5 to 527.7 ps         226.6 to 334.2 ps (target
                                                                 334.0 ps)
FF hold before repair (constraints     4,491 endpoints,          4,214 endpoints,
alone, flow mode)                      worst -233.5 ps           worst -231.7 ps
hold repair (FF and SS in one          5,294 found, 13,675       4,934 found, 10,621
session)                               buffers, -2.0 ps after    buffers, -4.0 ps after
global route overflow                  1,001                     0
global route wire                      2,020,284 um              1,991,696 um
=====================================  ========================  ========================

The worst hold endpoints before repair are the same kinds as in top-41: the tracker banks'
index registers behind their address registers (884 endpoints, -43.3 ps), clk_half receive
registers into the group stage (-99.6 ps) and the divider state into the group stage's phase
registers (-231.7 ps, launched one insertion early by design and repaired).

Global route (``flow/scripts/top_global_route.tcl``, seven threads) spent 31 minutes in pin
access and routed with no overflow on any layer. Its first timing read, at SS on the global
routes before the session's repair, is -231.0 ps setup and -80.6 ps hold. The session's repair
(829 buffers for slew and capacitance, 928 cells resized (830 by threshold voltage), setup repair on the worst 5% of the failing endpoints) ends at +7.1 ps setup at SS
on the global routes, with the SS read of hold at -80.6 ps (``5_1_grt.log``). The hold step on
the global routes (FF and SS) and the scan shift step had not ended when this record was
written; their figures are not read.

The picture of top-43 stands for this run's placement, which it shares.
