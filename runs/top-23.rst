top-23: dividers at the clock root, test_mode buffered, setup repair with global routes
======================================================================================

RTL ``ffd0a35``, flow of ``d4e87f7``, on top-20's synthesis, floorplan and placement. The
sign-off run of top-20's layout (top-21) showed three faults of the flow, each taken up here:

- The placer sees no clock net, so the dividers and clock muxes stood where their data and
  test nets pulled them: the /4 mux at the west edge, 190 um from its register, and the /2
  registers 140 um south of the clk_core pin. The tree stage's hook now moves every
  ``u_half_div`` and ``u_qtr_div`` cell under the pin, 4 um below the tracker banks, and
  legalizes them.
- ``test_mode`` is held at 0 in the flow, so no repair saw a transition on it, and its
  nine-pin net from the west edge reached 4.47 ns of slew. The hook repairs the design once
  with the case analysis lifted.
- No repair ran after global route, since the flow's incremental routes stop on the overflow.
  ``flow/scripts/top_global_route.tcl`` now repairs slew and setup against the global routes,
  with incremental routes that allow the overflow (``FDT_GRT_REPAIR=1``).

::

    make -C flow/fdt_top cts WORK=<folder> FDT_DEC_VIEWS=<views from 4_cts> NUM_CORES=4
    make -C flow/fdt_top global-route WORK=<folder> FDT_DEC_VIEWS=<views from 4_cts> NUM_CORES=6

Tree stage
----------

::

    [INFO FLW-0963] 11 divider cells moved to 254.89 215.07 and legalized
    [INFO RSZ-0034] Found 24 slew violations.
    [INFO RSZ-0038] Inserted 46 buffers in 24 nets.
    [INFO FLW-0953] u_half_div.u_clk_mux.u_ao: divider path 5 nets, kept for the clock
    [WARNING FLW-0912] no tree net near u_half_div.half_state$_SDFF_PP0_ arrives -44.3 ps later
    [WARNING FLW-0912] no tree net near u_qtr_div.qtr$_SDFF_PP0_ arrives -83.5 ps later
    [INFO FLW-0957] mean slow-corner insertion 663.5 ps on clk_core
    [INFO FLW-0957] mean slow-corner insertion 703.0 ps on clk_half
    [INFO FLW-0957] mean slow-corner insertion 735.4 ps on clk_qtr
    worst slack max -114.5

The /2 mux now sits five nets from its register, where top-20 had two: the repair with
``test_mode`` free buffered that register's output, whose data loads run across the die, and
the hook keeps those buffers on the clock path. clk_half is then 39.5 ps behind clk_core's
mean at the tree stage, where top-20 had it 77.2 ps ahead. Both divider registers
found no trunk net within 30 um that arrives early enough and stay on the root net, which
sign-off's clocks check fails (top-21). The tree stage still copies the /4 mux.

Global route and repair
-----------------------

=========================================  ==============  ==============
at SS with global routes                   top-20          top-23
=========================================  ==============  ==============
overflow, main route                       38,884          38,671
wire length (um)                           3,774,235       3,795,270
setup before repair (ps)                   -534.2          -439.6
setup after repair (ps)                    not repaired    -374.3
hold, no repair (ps)                       -630.7          -370.1
clk_qtr latency, min to max (ps)           1,727 to 2,283  1,437 to 1,862
clk_core latency, max (ps)                 1,334.7         1,191.7
clk_half latency, min to max (ps)          851 to 1,244    1,012 to 1,394
=========================================  ==============  ==============

The latencies are OpenSTA's ``report_clock_latency`` (rise) in one session a database with
``estimate_parasitics -global_routing`` and each database's own ``5_1_grt.sdc``; they run far
above the routed own check's figures and serve only to compare the two.

The repair found 1,467 slew and 11 capacitance violations and inserted 2,915 buffers in 1,469
nets (82 minutes); the incremental route after it took 4 minutes. Setup repair (at most 1,000
iterations, the worst 5% of the 4,198 failing endpoints) moved the worst slack from -418.6 to
-374.3 ps in 20 minutes, on the compare paths behind ``gen_compare[6]``. The overflow after
the incremental routes was not reported.

The map of the main route's congestion report (``flow/scripts/congestion_picture.tcl``, 10,585
congested gcells) matches top-20's: the bands under the middle banks of each link.

.. image:: top-23-congestion.png

Not run: detailed route, sign-off and the own checks on this database. The changes stand
for the next run to GDS; the clk_half delay from the buffered divider path and the divider
registers on the root net are the next clock faults to take up.
