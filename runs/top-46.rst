top-46: registers on a long clock leaf moved to nearer leaves, and the top on dec-22's views
==========================================================================================

The top's RTL of ``4813285`` (before the order stage) was placed and its tree built on the
tree-stage views of a partition build of the same commit, to test the tree stage and the
stages after it while the RTL changed. Top-45's own clock check had found clk_half's skew
across levels at 103.0 ps against 100 at SS, from four receive registers on one leaf at 604.3 ps,
36 ps after the next register. The tree of this run showed the same leaf (own check at SS:
clk_half across levels 102.1 ps, core/half crossing 101.0 ps, both over 100).

The tree stage now moves every register that arrives more than ``FDT_LATE_SINK_MARGIN`` (40 ps)
after the tree's target to the ungated leaf of its clock and edge within 20 um whose registers
arrive closest to the target (``flow/scripts/top_clock_repair.tcl``, ``f01fb89``). The tree
stage was run again from the same placement::

    [INFO FLW-0980] target 516.0 ps (late arrival), set by u_link0.u_capture.u_fifo.u_out_gate.u_icg; ...
    [INFO FLW-1108] u_link0.down_head_q[70]$_DFF_P_/CLK moved from 603.6 ps to clknet_leaf_6_u_half_div_u_clk_mux_u_ao_free_net5315, whose registers arrive 1.1 ps from the target
    ...
    [INFO FLW-1108] u_link0.up_stamp_q[117]$_DFF_P_/CLK moved from 567.2 ps to clknet_leaf_25_..., whose registers arrive 0.2 ps from the target
    [INFO FLW-1108] 5 late registers moved to other leaves

=====================================  ==================  ==================
own clock check on the tree database    before the retaps   after the retaps
=====================================  ==================  ==================
clk_half insertion at SS, latest        604.3 ps            543.6 ps
clk_half skew across levels, SS / FF    102.1 ps / n/a      41.4 / 39.1 ps
core/half crossing, SS / FF             101.0 ps / n/a      39.7 / 65.7 ps
clk_core across levels, SS / FF         50.8 ps / n/a       50.8 / 53.7 ps
verdict                                 FAILED at SS        PASSED at SS and FF
=====================================  ==================  ==================

The check ran on the tree database with the partition's tree-stage database of dec-22
(``make checks-clock-fdt_top-SS checks-clock-fdt_top-FF``); the FF side was not run before the
retaps.

Hold step and global route
--------------------------

The hold step and the global route session ran on dec-22's routed views (the same LEF, ``cmp``
returned 0), whose insertion is 266.8 ps where the tree was built on 259.4 ps. The hold step
found 3,647 endpoints at FF and inserted 2,785 buffers (top-45: 1,158 for 4,560 endpoints on
top-44's tree). Global route then left 595 overflow, 581 of it on M6 (top-45: none), with
1,960,723 um of wire; setup after the session's repair read -0.5 ps at SS, the hold step on the
routes inserted 735 buffers and the shift step met hold at both corners. The congestion map and
the location of the M6 overflow were not read this session, so the cause (the extra hold
buffers, the retapped leaves or the views' offset) is not known. Detailed route was run anyway
to get a routed database for flat timing across the hierarchy, on nine threads beside CI:
1 h 18 min, ending with 0 violations (passes from 88,158 down).

Flat timing across the hierarchy
--------------------------------

``make checks-flat`` ran on the global routes (placement-estimated parasitics) and then on
``5_route.odb`` (extracted parasitics, before the ECO stage), with dec-22's routed partition.
These are the first figures of the ``msg_*`` receive paths on the banked top. Worst rows from
the partitions' clk_half into the top's clk_half on the detailed routes::

    func SS  setup  clk_half_u_dec1  clk_half   1447.4  met   u_dec1/u_out.msg_valid[3] -> u_link0.up_valid_q[3]
    func SS  hold   clk_half_u_dec3  clk_half    -19.3  MISS  u_dec3/u_out.msg_data[132] -> u_link1.up_head_q[27]
    func FF  hold   clk_half_u_dec3  clk_half    -26.9  MISS  u_dec3/u_out.msg_data[139] -> u_link1.up_head_q[34]
    shift SS hold   clk_core         clk_core    -68.8  MISS  u_dec3/u_out.msg_data[132] -> u_link1.up_head_q[27]
    shift FF hold   clk_core         clk_core    -50.4  MISS  u_dec3/u_out.msg_data[139] -> u_link1.up_head_q[34]

=================================  ===================  ===================
msg_* receive paths                global routes        detailed routes
=================================  ===================  ===================
setup at SS, func, worst           +1,467.4 ps          +1,447.4 ps
hold at SS, func, worst            -26.5 ps             -19.3 ps
hold at FF, func, worst            -32.9 ps             -26.9 ps
hold in shift, SS / FF             -75.2 / -56.2 ps     -68.8 / -50.4 ps
=================================  ===================  ===================

Every partition misses hold into the receive registers at FF in func. The flow's hold repair
works from the partition's Liberty view, which has no arcs for ``msg_*``, so it never sees
these paths; a repair needs the flat session or delays written for those pins. Inside the top
the detailed routes also read, before the ECO stage, setup -41.2 ps (core to half, a FIFO write
register) and -30.4 ps, and hold -22.5 ps (clk_qtr) at worst; the ECO stage, final stage and
sign-off were not run on this database.

The picture shows the detailed-routed database (fill cells in grey).

.. image:: top-46.png
