top-24: test_mode repaired after the dividers' data loads are split off
=======================================================================

RTL ``ffd0a35``, top-20's placement, the tree stage of top-23 with one change: the repair with
``test_mode`` free now runs after the dividers' data loads are put behind their buffers. In
top-23 it ran before, and buffered the /2 register's output, whose data loads run across the
die once the register stands under the clk_core pin, so that its mux sat five nets from the
register and clk_half came 39.5 ps behind clk_core's mean. Tree stage only, six cores::

    make -C flow/fdt_top cts WORK=<folder> FDT_DEC_VIEWS=<views from 4_cts> NUM_CORES=6

    [INFO FLW-0953] u_half_div.u_clk_mux.u_ao: divider path 2 nets, kept for the clock
    [INFO RSZ-0038] Inserted 43 buffers in 22 nets.
    [WARNING FLW-0912] no tree net near u_half_div.half_state$_SDFF_PP0_ arrives -11.1 ps later
    [WARNING FLW-0912] no tree net near u_qtr_div.qtr$_SDFF_PP0_ arrives -78.9 ps later
    [INFO FLW-0957] mean slow-corner insertion 663.0 ps on clk_core
    [INFO FLW-0957] mean slow-corner insertion 669.4 ps on clk_half
    [INFO FLW-0957] mean slow-corner insertion 730.7 ps on clk_qtr
    worst slack max -114.5

=====================================  ==========  ==========  ==========
tree stage, SS                         top-20      top-23      top-24
=====================================  ==========  ==========  ==========
nets from /2 register to its mux       2           5           2
clk_core mean insertion (ps)           723.7       663.5       663.0
clk_half mean insertion (ps)           646.5       703.0       669.4
clk_qtr mean insertion (ps)            724.7       735.4       730.7
clk_half behind clk_core (ps)          -77.2       39.5        6.4
setup after repair (ps)                -130.0      -114.5      -114.5
=====================================  ==========  ==========  ==========

clk_half now lies within 6.4 ps of clk_core's mean. Both divider registers still find no trunk
net that arrives early enough, since even the root puts their clocks behind the mean, and stay
on the root net, which sign-off's clocks check fails. clk_qtr is 67.7 ps behind, from the /4
register's clock-to-output and its mux. Global and detailed route were not run on this
database.
