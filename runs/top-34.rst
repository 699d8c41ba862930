top-34: hold at the top read with its own constraints, and repaired on top-32's routes
=====================================================================================

Top-32's tree stage reported 648 hold endpoints at FF, where top-28 had 22,843 on a similar
tree. Read again on the same tree database in a session that sources ``fdt_top.sdc`` alone
(``read_db``, no stage SDC), the flow mode has 5,580 endpoints below zero at FF, worst
-183.2 ps and -247,139 ps in all (placement parasitics). The flow's sessions had read the
stage SDC that each stage writes, and from the floorplan on it held::

    set_multicycle_path -hold\
        -from [get_clocks {clk_core}] 1

The FIFO write slot exception named its 1,043 registers by their D pins. The floorplan step
rebuilds every register as a scan flop under its own name, the exception lost all its pins
with the old instances, and what was left held for every path from clk_core. The synthesis
SDC still had the pins, every later one had the bare form. Every hold figure of the flow's
sessions since the exception came in (run top-32) counted only paths from the other clocks
and ports. The scan shift session of top-32 read the constraints alone, which is why it found
4,935 endpoints where the flow's own repair had found 98.

The exception now names the clock edge (``-fall_to [get_clocks clk_half]``), which survives
any change to the netlist, and the constraints first check that every register taking
clk_half's falling edge is one that the SRAM pins lead to. On top-32's placed database the
1,043 registers found from the SRAM pins are exactly the falling-edge clk_half registers. The
fault test ``fifo_slot_exception`` moves one SRAM data pin onto a packer register and expects
the constraints to refuse it::

    FAIL: capture FIFO write slot: u_link0.u_capture.u_fifo.u_sram0.wdata_q[5]$_DFF_N_ takes clk_half's falling edge but feeds no SRAM

The stage SDCs in the build folders were cleaned of the bare exception by hand for the runs
below. A new run writes them from the new constraints.

Where the hold misses are
-------------------------

Endpoints below zero on top-32's tree database at FF, grouped by launching unit, constraints
alone, placement parasitics (flow mode; shift adds the receive registers' 400)::

    launch -> capture                                   endpoints   worst (ps)
    u_link1.u_capture.u_buffer.gen_arrive -> gen_bank      1,584      -138.6
    u_link0.u_capture.u_buffer.gen_arrive -> gen_bank      1,368       -95.6
    u_link1.u_tracker bank -> same bank                      925       -95.7
    u_link0.u_tracker bank -> same bank                      731       -55.9
    u_link0.u_tracker.u_group.entry -> banks                 143       -35.4
    u_link1.u_tracker.u_drain -> capture buffer arrive       114       -98.0
    u_half_div.half_state -> group stage phase registers      16      -183.2

They are skew inside the top's tree: the capture buffer's gated rows are clocked up to 732 ps
at SS against about 600 ps at the arrive registers that feed them (run top-33's table), and the
divider register, tapped from the trunk ahead of the tree, drives the group stage's phase
registers as data about one insertion early, as the tree script intends.

In shift the divided branches take clk_core from the clock muxes' test inputs, ahead of the
divider register and the inverters behind it. Against the functional mode, every clk_half
register was clocked 38.4 ps earlier and every clk_qtr register 12.3 ps earlier at FF.

Repair on the global routes
---------------------------

Global route and setup repair of top-32's tree as before (no overflow, setup +0.8 ps), then
hold repair at FF alone with the clean constraints::

    [INFO RSZ-0046] Found 4881 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5129 hold buffers.
    worst slack min 1.2

Read again with the constraints alone on those routes:

==========================  ==================  ==================
session                     setup (ps)          hold (ps)
==========================  ==================  ==================
flow, SS alone              -116.0, 26 ends     -16.3, 4 ends
flow, FF alone              +165.4              +1.2
shift, FF alone             n/a                 -69.8, 444 ends
flow, SS and FF together    SS -116.0, 141      SS -75.7, 814;
                            ends                FF -9.1, 165 ends
==========================  ==================  ==================

The worst setup path is top-32's, the capture buffer's head register to the FIFO's write
pointer, now with six hold buffers on the head register's output ahead of a fork, placed for a
short path to the packer. The session at FF alone sees setup at FF only, where the path has
hundreds of picoseconds to spare. Hold repair now runs with both corners in one session and
a setup margin of 20 ps, since repair refuses a hold buffer that takes setup below the margin.
With both corners together the divided clocks' latency is mixed, which reads setup at SS and
hold at FF slightly worse than alone (last row), so the repair errs to the safe side.

Scan shift on the same routes: buffers on each clock mux's test input bring it to the
functional input's arrival (``top_shift_hold.tcl``)::

    [INFO FLW-0990] u_half_div.u_clk_mux.u_ao: 4 delay buffers on the test clock input, 248.8 ps against 243.2 ps at the functional input
    [INFO FLW-0990] u_qtr_div.u_clk_mux.u_ao: 2 delay buffers on the test clock input, 209.5 ps against 208.6 ps at the functional input
    [INFO FLW-0971] shift hold before repair, fast: worst -69.8 ps, 421 endpoints missing
    [INFO FLW-0971] shift hold after the clock balance, fast: worst -126.7 ps, 11 endpoints missing

The balance leaves 11 shift endpoints from 421. Repair at the 10 ps margin of top-32 then took
3,051 endpoints, most of them functional D pins within 10 ps of zero after the functional
repair at 2 ps, and was stopped. The shift repair now uses the flow's hold margin (2 ps), and
took 81 buffers (8,937 in top-32)::

    [INFO RSZ-0032] Inserted 81 hold buffers.
    [INFO FLW-0971] shift hold after repair, slow: worst 0.0 ps, 0 endpoints missing
    [INFO FLW-0971] shift hold after repair, fast: worst 0.0 ps, 0 endpoints missing

The database then reads, each corner alone with the constraints alone and global routes:

=============  =====================  =============
mode, corner   setup (ps)             hold (ps)
=============  =====================  =============
flow, SS       -115.5, 32 endpoints,  +12.1
               -863.1 in all
flow, FF       +170.2                 +2.0
shift, SS      +428.0                 +14.1
shift, FF      +497.9                 +2.0
=============  =====================  =============

Hold is met in both modes at both corners, and setup misses at SS on 32 endpoints, the paths
that the repair at FF alone had loaded. Detailed route was started on this database on seven
threads, to learn how the banked top routes to the end and what its routed figures are,
while the same steps with the hold repair that sees setup run on a copy (run top-35)::

    make -C $FLOW_HOME DESIGN_CONFIG=flow/fdt_top/config.mk WORK_HOME=build/fdt_top NUM_CORES=7 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

=========  ==========  ==========
pass       violations  minutes
=========  ==========  ==========
0          92,828      63
1          20,721      52
2          18,383      47
3          1,506       23
4          250         4
5          17          1
6, 7       10          1
8          0           2
=========  ==========  ==========

Pin access took 23 minutes before the first pass. The route ended clean in 3 h 15 min
(20 h 50 min of CPU), with no antenna violation, 1,646,410 um of wire, and 19.6 GB at its
peak::

    [INFO DRT-0195] Start 8th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 20:49:42, elapsed time = 03:14:36, memory = 17475.04 (MB), peak = 19555.96 (MB)

This is the first top that detailed route has finished. The flow's final step (fill, extraction,
reports and the GDS merge) then took 20 minutes on four threads. Its sign-off is run top-40.

Setup ECO on these routes
-------------------------

A setup ECO (``flow/scripts/top_setup_eco.tcl`` on branch ``setup-eco``, ``3e3c72f``) was run
once on a copy of this database, with both corners loaded: the hold buffers on every path
below zero setup at SS come out, and hold is repaired again where setup allows it::

    [INFO FLW-0980] before, setup at slow: worst -115.5 ps, 141 endpoints
    [INFO FLW-0981] 51 hold buffers on paths below zero setup at SS
    [INFO RSZ-0026] Removed 51 buffers.
    [INFO RSZ-0046] Found 892 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1540 hold buffers.
    [INFO FLW-0980] after, hold at fast: worst 0.0 ps, 0 endpoints

Read again at SS alone, hold is met (+14.1 ps), but one net joined by a removal, from a tracker
table's write data register (``gen_bank[6].u_bank.u_table.wdata_q[25]``) to its regfile pin,
came out of the incremental global route at 6,992 fF, and setup reads -48,412.9 ps there (10
endpoints). The ECO is not in the flow until that is understood.

The picture is of this run's database after the scan shift step, on global routes. Its cells stand where top-32 placed them, with the hold buffers added.

.. image:: top-34.png
