top-41: tree attempt 6 through hold repair and global route, on the floorplan abstract
=======================================================================================

The whole top from synthesis at ``d00bccc`` in a new build folder, while the partition ran its
flow beside it (run dec-20): synthesis and placement on the partition's floorplan-level abstract
(``make -C flow/fdt_top abstract synth``, then ``floorplan place`` on four and six threads), the
tree and the hold step on the partition's views of its tree stage (``make -C flow/fdt_dec views
FDT_VIEW_STAGE=4_cts``), and global route, on seven threads::

    make -C flow/fdt_top cts global-route NUM_CORES=7 FDT_DEC_VIEWS=build/fdt_dec/views_cts

Synthesis took 10 minutes (145,538 cells, as in top-27), floorplan and placement 15 and the
tree 25.

Why it was stopped
------------------

The routed partition's views came out while global route ran, and their LEF is not the
abstract's: the obstructions of every layer start 0.427 um inside the partition's west and east
edges, where the abstract's start at 1.08 um (the routed partition has pin access wires there).
A top placed on the abstract keeps the abstract's LEF in its database, which sign-off's macros
check refuses, and its router may use the strips that the partition's own wires occupy. The
run was stopped in the repair after global route, and the same netlist was placed again on the
routed views (run top-42). ``make signoff`` now builds the top on the routed views from
synthesis on (``c12a068``).

Figures up to the stop
----------------------

=====================================  ===================================================
figure                                 value
=====================================  ===================================================
setup after the tree (flow, SS)        -12.4 ps (``4_1_cts.log``)
clk_core late insertion at SS          mean 527.0 ps, 469.7 to 559.8 ps, 28,546 top sinks
pclk late insertion at SS              225.5 to 527.7 ps over 92 sinks
hold at FF before repair (constraints  4,491 endpoints, worst -233.5 ps
alone, flow mode)
hold repair (FF and SS in one          5,294 endpoints found, 13,675 buffers inserted,
session)                               worst hold after it -2.0 ps
setup after hold repair (constraints   -50.9 ps, 418 endpoints, TNS -4,195.7 ps
alone, SS, placement parasitics)
own clock check at SS on ``4_cts``     passes: clk_core 559.8 ps at most, skew across levels
                                       77.3 ps (clk_core) and 78.7 ps (clk_half), crossings
                                       49.3 ps (core/half) and 58.2 ps (half/quarter), no
                                       sink without a clock; pclk skew 308.4 ps (not judged)
global route overflow                  1,001 (M6 684, M4 186, M2 117, M3 6, M5 8)
setup and hold on the global routes    -653.2 ps and -217.5 ps at the session's first read,
(SS session, before its repair)        not analysed further
=====================================  ===================================================

Where the hold buffers come from
--------------------------------

The FF hold endpoints before repair, grouped by clock pair, pin and unit (constraints alone,
one corner, placement parasitics), are mostly register-to-register paths inside one unit:

- 957 in the tracker banks (read and write index registers behind their address registers), up
  to -84.7 ps;
- 523 from clk_half receive registers into the group stage's entries, up to -109.9 ps;
- 434 in the capture FIFOs' clk_qtr staging (``pre_data`` into ``rec_data``), up to -72.9 ps;
- 174 in the capture buffers and 40 in the packers; 64 on pclk in the register block, up to
  -115.0 ps.

The three worst kinds were traced at SS and FF. In each the capture register hangs on a free
branch whose leaf buffer drives a long net: the bank's free branch ends in a leaf with 84.8 ps
(FF) and 99.3 ps (SS) of delay, clk_half's free branch has leaves with nets of 60 to 206 um half
perimeter at 16 to 23 sinks, and the launch registers sit on gated branches with short leaves.
The two branches' means are balanced, so the check's figures pass, but the registers that talk
to each other sit at the two ends of the spread: the paths above miss hold at SS too (-50.8 and
-69.1 ps). Of 603 leaf buffers on the tree, 16 drive nets longer than 60 um. The hold step
buffers every such path, and those buffers cost the setup and the overflow above.

What follows
------------

The tree's leaves need a bound on their span (the tree builder's cluster diameter, or the
free branches' registers clustered by place before the tree) before the hold step; the pclk
tree needs its gates balanced to its own target, not the core's. Neither was run here.

The picture is of this run's tree database after the hold step.

.. image:: top-41.png
