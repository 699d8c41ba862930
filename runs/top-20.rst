top-20: the top from synthesis to detailed route on the larger die
===================================================================

RTL ``ffd0a35``. Synthesis, floorplan and placement on the partition's floorplan-level
abstract, flow of ``2128c31``, four cores (as in top-19). The tree stage on the partition's
views from its tree database (``FDT_VIEW_STAGE=4_cts``, ``d6ffad1``), six cores, without hold
repair. Global and detailed route in a second work folder from the tree database, flow of
``654f29e`` (global route) and ``d3842de`` (detailed route passes 0 to 2), eight cores::

    make -C flow/fdt_top cts TOP_HOLD_REPAIR=0 FDT_DEC_VIEWS=<views from 4_cts> NUM_CORES=6
    make -C flow/fdt_top route final WORK=<second folder> TOP_HOLD_REPAIR=0 FDT_DEC_VIEWS=<views from 4_cts> NUM_CORES=8

Synthesis and placement
-----------------------

167,187 cells and 57,710 um2 synthesized (167,183 in top-11). Placement as in top-19: 47.3%
by the plan's definition, floorplan check passed, six core family chains of 4,854 or 4,855
flops and one pclk chain of 88.

Tree and setup repair
---------------------

The stage took 25 minutes::

    [INFO FLW-0958] 36 SRAM clock buffers held off the tree
    [INFO FLW-0911] 1118 clock trunk nets on the double-spacing rule
    [WARNING FLW-0912] no tree net near u_half_div.half_state$_SDFF_PP0_ arrives 80.1 ps later
    [WARNING FLW-0912] no tree net near u_qtr_div.u_clk_mux.u_ao arrives 195.1 ps later
    [INFO FLW-0961] 110 of 271 clock gates retapped towards the free registers' mean of 712.9 ps
    [INFO FLW-0957] mean slow-corner insertion 723.7 ps on clk_core
    [INFO FLW-0957] mean slow-corner insertion 646.5 ps on clk_half
    [INFO FLW-0957] mean slow-corner insertion 724.7 ps on clk_qtr

The /2 divider register found no trunk net within 30 um that arrives 80 ps later and stayed
on the root net, so clk_half's registers are 77 ps ahead of clk_core's mean. 34 of the 36 SRAM
clock buffers found no better tap either (FLW-0912, within 19 ps of their target).

Setup repair (at most 1,000 iterations, the worst 5% of the failing endpoints) went from
-486.6 ps and 4,678 failing endpoints to -130.0 ps and 1,727, on
``u_link0.u_tracker.gen_compare[6].u_compare.unmatched``: 2,929 cells resized, 59 buffers.
Read with placement parasitics. top-14 ended at -414.2 ps: the SRAM clock pins now sit on
their own buffers at their clock's mean, where top-14 clocked the bank read ports 263 ps
late.

Global route
------------

With the trunk rule kept, the flow's global route step relaxed it batch by batch: after each
pair of extra iterations it took the rule off 7 to 25 clock nets in congested gcells and
started again. After 29 batches in an hour, with the rule off 411 nets (the root net among
them), it had not ended and was stopped. A first run with the rule off ended its main route
in 3.5 minutes with 70,483 overflow, and then stopped with GRT-0116 in the flow's power
recovery route, which does not take ``-allow_congestion``.

The route that stands runs in a session of its own (``flow/scripts/top_global_route.tcl``),
with the rule off every net (``FDT_TRUNK_RULE=off``) and ten extra iterations. It took about
55 minutes, pin access included::

    [WARNING FLW-0962] trunk rule taken off 1118 clock nets ahead of global route (FDT_TRUNK_RULE=off)
    Total         11873867       5580937           47.00%            23 / 14 / 38884
    [INFO GRT-0018] Total wirelength: 3774235 um
    worst slack max -534.2
    worst slack min -630.7

=====  ========  ======
layer  overflow  usage
=====  ========  ======
M2     9,095     55.4%
M3     519       57.2%
M4     17,498    50.6%
M5     360       44.1%
M6     11,305    45.5%
M7     107       18.9%
=====  ========  ======

Of the 10,458 congested gcells of the report, 3,941 (11,266 overflow) lie in the north row
over and between the middle tracker banks and 4,616 (6,331) in two bands below them, down to
the partitions' north edges; 1,751 lie further south. The named nets in them are mostly the
tracker's bank read data and bank-port registers (``gen_bank``, ``u_port``), so the overflow
follows each link's tracker logic, which the placer packs under its eight banks. Over the
inner capture FIFOs, the place of review finding R12, 10 gcells (west) and 91 (east) overflow
by one track each:

.. image:: top-20-congestion.png

Setup with the global routes is -534.2 ps against -130.0 ps with placement parasitics, and
hold -630.7 ps with no hold repair made.

The worst path with the global routes (a session on ``5_1_grt.odb`` at SS) ends in a
slot's completion flag fanning out to bank port 5's write data: its last gate, a NAND2x1,
drives 54.7 fF of wire with a 901 ps slew, 248 ps of wire delay to the register, and the
launch clock, behind the slot's clock gate, arrives 137 ps after the capture clock::

    u_link0.u_tracker.u_port.gen_port[5].wdata_q[25]$_DFF_P_/D   1428.0  1962.3  -534.2 (VIOLATED)
    u_link0.u_tracker.gen_compare[6].u_compare.unmatched$_SDFF_PP0_/D  1615.7  2090.4  -474.7 (VIOLATED)

The routes over the congested tracker logic are long, and no repair runs after global route:
the flow's incremental repair is skipped at this size, and its routes end without
``-allow_congestion``.

Detailed route
--------------

``DETAILED_ROUTE_END_ITERATION=2`` runs passes 0 to 2 (three passes, where the setting was
meant for two). On eight cores:

=======  ==========================  ============
pass     violations after it         duration
=======  ==========================  ============
0        275,767                     67 min
1        130,952                     61 min
2        130,620                     52 min
=======  ==========================  ============

The third pass removed almost nothing: the markers sit where the global route left its
overflow, and no pass can clear them without free tracks.

Detailed route took 3 h 0 min in all, pin access and track assignment included, with a
peak of 24.8 GB.

Final and GDS
-------------

``make -C flow/fdt_top final`` on fourteen cores, with the partition's routed views and the
GDS of run dec-15 streamed in as the ``fdt_dec`` cell (``ADDITIONAL_GDS``), wrote
``6_final.odb``, its parasitics and a 507 MB ``6_final.gds`` in about 15 minutes. The flow's
own IR report, which feeds the grid its own way and is not the plan's feed points, reads 5.34%
on VDD and 2.50% on VSS.

.. image:: top-20.png

The white crosses are the 130,620 routing markers, over the tracker logic of both links.

Not run: the top's sign-off run, its own checks on the routed database (flat timing, clock,
crossings) and its scan shift simulation; the session ended first.

Own clock check on the routed top at SS (``make checks-clock-fdt_top-SS``, extracted
parasitics, partitions read flat), run after the record above::

    insertion clk_core                  all          60988     663.4     921.4     921.4     595  MISS
    insertion clk_half                  all           4007     620.1     881.3     881.3     714  MISS
    insertion clk_qtr                   all           1027    1035.9    1357.4    1357.4     714  MISS
    skew clk_core across levels         levels       60988     663.4     921.4     257.9     100  MISS
    skew clk_half across levels         levels       4007     620.1     881.3     199.5     100  MISS
    skew clk_core/clk_half crossing     paths         8054         -         -     211.8     100  MISS
    skew clk_half/clk_qtr crossing      paths         2052         -         -     724.1     100  MISS

Skew inside each partition stays at 62 ps (clk_core) and 6 ps (clk_half). The routed tree is
far later than the tree stage's estimate (clk_qtr 1,035.9 ps mean against 724.7 ps): the trunk
routes at default spacing through the overflow. The FF corner was not run.
