Own sign-off checks
===================

``signoff`` judges timing level by level, so it never sees a path that runs from a
partition's registers into the top's, and it leaves out several targets of the
specification. We cover those with short scripts in ``scripts/checks/``. Each reads the
layout databases that the flows write, prints a table and exits non-zero on a miss or on
anything it cannot read (a missing file, an unannotated net, a report line it does not
understand).

Views
-----

The timing checks run in ``sta`` on netlists and parasitics, not on the databases.
``write_views.tcl`` writes both from one database. A routed database is extracted with
the kit's rules (``rcx_patterns.rules``). A placed one gets the placement estimate, which
serves only to try the checks before routing. At the top every partition copy is read as
the partition's own netlist, with the partition's parasitics under its instance path
(``read_spef -path u_dec0`` and so on), so the session is flat across the hierarchy. It
reads the level's committed SDC in the given mode and adds the partitions' /2 clocks
(``clk_half_u_dec0`` to ``clk_half_u_dec3``) as the partition SDC defines them.

In shift mode the session reads the kit's sequential libraries from copies that drop the
clock gates' condition ``(ENA) + (!ENA * SE)`` on the CLK to GCLK arc, as sign-off reads
them. With ``scan_en`` held at 1, OpenSTA passes only the falling edge through a gate read
as it is, so no register behind a gate would be timed in shift (9,521 unconstrained
endpoints on dec-15). Every session fails when a register or SRAM input is timed against
no clock, in either mode. Unconstrained ports are only listed.

Checks
------

==================  ================================================  ==========================================
script              measures                                          limit
==================  ================================================  ==========================================
``flat_timing``     setup and hold, worst slack per pair of launch    no negative slack, in func and shift, at
                    and capture clocks, paths without a launch        SS and FF
                    clock in a row of their own; at the top also the
                    worst setup and hold path through the
                    partitions' ``msg_*`` pins, as lines of the
                    report (in shift these paths share clk_core
                    with the top's own, so a pair's row may name
                    another path)
``clock_tree``      insertion delay from the block pin per domain,    insertion 595 ps (clk_core) and 714 ps
                    skew within each partition, across levels and     (clk_half, clk_qtr), skew 80 ps in a
                    on the core/half and half/quarter crossings       partition and 100 ps across levels and
                                                                      on crossings; no register or SRAM
                                                                      clock pin that no clock reaches in func
``slvt_share``      SLVT cells over all logic cells of one level      32%
``outline_layers``  outline ratio, layer of every routed wire and     top about 2:1, layers up to M6 in the
                    via and every supply shape                        partition and M7 at the top
``crossings``       every path among clk_core, the five clk_half      no negative slack, no exception between
                    dividers and clk_qtr, grouped by pair and edge    two of these clocks but a hold
                    relation, with the exceptions in force            multicycle, a written reason for every
                                                                      multicycle
==================  ================================================  ==========================================

Utilization as the plan defines it, the channels between partitions and the routing layer
settings are measured by ``scripts/check_floorplan.tcl``, which the floorplan target runs
first on the same database.

Definitions the checks use:

- Latency is the late arrival of the active edge at each sink, at the session's corner.
  Sinks are register clock pins and SRAM clock pins. A falling-edge register counts its
  falling edge less half a period. At the top it counts from the block pin, which is where
  the insertion limits bind. A partition timed alone counts from its own clock pin, so its
  figures there show only the partition's share.
- Clock gates, the divider muxes and the divider registers are nodes of the tree and are
  left out of the sinks. The divider registers (found as the registers in the fan-in of each
  generated clock) are tapped early on purpose, so that the divided branches meet the
  clk_core sinks, and their latency is listed under the table.
- Skew within a partition is the spread of its sinks in one domain. Skew across levels is
  the larger of (latest top sink less earliest partition sink) and (latest partition sink
  less earliest top sink), per domain. Crossing skew is the difference between capture and
  launch latency on the worst setup path and the worst hold path into every endpoint of a
  core/half or half/quarter path inside one level.
- The top's own spread per domain is printed without a limit, since the specification
  gives none.
- We read "about 2:1" as a ratio of width to height within 10% of 2.0. The partition
  outline has no target.
- The SLVT share counts cells, not area. Taps, fillers and decaps are left out.
- An exception between two of the related clocks is any false path, multicycle, delay bound
  or clock group whose launch side and capture side can name two different clocks of the
  three. An open side counts as all of them, pins and cells count with the clocks of their
  registers, and a side given only as ports names none. A hold multicycle (without -setup)
  is the one exception allowed between them, since it moves a zero-cycle hold check and
  leaves setup as it is. The reason for a multicycle is the comment right above it in the
  SDC.

Commands
--------

The targets are in ``scripts/checks/checks.mk``, which the root Makefile includes. They
take the routed databases by default. ``CHECK_DEC_DB`` and ``CHECK_TOP_DB`` name others,
and ``CHECK_CLOCKS=ideal`` times a placed database before its tree.

================================  =================================================
target                            runs
================================  =================================================
``make -k -j3 checks``            every target below but the fault tests, at both levels
``make checks-flat``              flat timing of the top, four sessions
``make checks-clock-LEVEL``       clock tree at SS and FF (``LEVEL`` is ``fdt_dec``
                                  or ``fdt_top``)
``make checks-crossings-LEVEL``   crossing report at SS and FF, and its excerpt
``make checks-slvt-LEVEL``        SLVT share
``make checks-floorplan-LEVEL``   ``check_floorplan.tcl``, then ``outline_layers``
``make checks-faults``            the fault tests below
================================  =================================================

Each target runs on its own, and ``make -k checks`` runs every one of them even after a
miss. The views are written afresh in every make run, so that no session reads the views of
another database. Reports go to ``build/checks_own/``. The crossing report leaves its text,
with every crossing endpoint and its worst path, at ``crossings_LEVEL_CORNER.rpt`` and an
excerpt of both corners for the run record at ``crossings_LEVEL.rst``. On one thread a top
session takes about three minutes and 2 GB for flat timing or crossings and about seven
minutes for the clock tree. A partition session takes under a minute.

Fault tests
-----------

``tests/faults/own_checks.sh`` plants one fault at a time in a copy of a database, views
or constraints. Each test passes only if the check passes on the clean
copy and fails on the planted one with the expected message.

==========================  ================================================  ===================
test                        fault                                             caught by
==========================  ================================================  ===================
slvt_share                  40% of the cells swapped to their SLVT twins      ``slvt_share``
routed_layer                one routed net moved onto M7                      ``outline_layers``
top_outline                 the top's die cut to a quarter of its height      ``outline_layers``
flat_slow_output            ``half_phase`` loaded with 3,000 times its        ``flat_timing``
                            capacitance
flat_missing_parasitics     the ``half_phase`` net left out of the SPEF       ``flat_timing``
flat_unknown_cell           a cell in the netlist that no library defines     ``flat_timing``
flat_kit_clock_gates        the clock gates read from the kit as they are,    ``flat_timing``
                            in shift at SS
flat_partition_net          see below                                         ``flat_timing``
clock_insertion             the clock port net loaded 200 times over          ``clock_tree``
clock_unclocked_register    one register's clock pin taken off its net in a   the session's guard
                            copy of the tree's database                       on untimed register
                                                                              inputs (``clock_tree``)
clock_unclocked_row         the same, through copies of the scripts without   ``clock_tree``'s row
                            that guard                                        of unclocked sinks
crossing_multicycle         a setup multicycle from clk_core to clk_half      ``crossings``
crossing_unexplained        a multicycle inside clk_core without a comment    ``crossings``
crossing_hold_unexplained   a hold multicycle from clk_core to clk_half       ``crossings``
                            without a comment
crossing_false_path         a false path from clk_half to clk_core, named     ``crossings``
                            by its clocks
crossing_false_cells        a false path from ``u_out.msg_data*`` to          ``crossings``
                            ``u_extract.*``, named by cells
crossing_shift_false_cells  the same false path by cells, in shift at SS      ``crossings``
fifo_slot_exception         one SRAM data pin of a capture FIFO moved onto a  the write slot guard
                            rising-edge packer register                       in ``fdt_top.sdc``
scan_input_exception        one scan flop's scan enable moved onto a          the scan enable guard
                            functional register output, in func               in ``fdt_top.sdc``
==========================  ================================================  ===================

``top_outline``, ``flat_partition_net``, ``fifo_slot_exception`` and ``scan_input_exception``
run on the top's placed database. ``fifo_slot_exception`` reads the top's constraints in flow
mode (``tests/faults/fifo_slot_sdc.tcl``), where the hold exception names clk_half's falling
edge and must refuse a falling-edge register that feeds no SRAM. ``scan_input_exception``
reads them in func mode, where the setup false path to the scan inputs must refuse a scan flop
whose scan enable ``scan_en`` does not hold at 0. A placed top
has no routing, so ``top_outline`` compares only the outline finding.
``flat_partition_net`` loads the partition's divider state net 30,000 times over in the
partition's parasitics, which the top session reads under each instance path, and expects
shift mode at SS, which passes without it, to fail in ``u_dec0`` to ``u_dec3``.
``flat_kit_clock_gates`` runs copies of ``flat_timing.tcl`` and ``flat_session.tcl`` in which
the line that swaps in the copies of the sequential libraries is deleted, and expects the
session to fail on the untimed register inputs. The two cell tests name the clk_half
registers ``u_out.msg_data*`` and the clk_core registers ``u_extract.*``. In shift both are
clocked by clk_core, and the check tells them apart by the divider mux that each sits behind.

The ``msg_*`` lines of ``flat_timing`` are a report, not a verdict: the clock pairs' rows
include these paths. The session stops if a partition has no ``msg_*`` pin or no path goes
through them; no fault test has yet fed it such a netlist. They first ran on top-54's tree
(run top-54).

The top's partition LEF gate (``make -C flow/fdt_top same-lef``), which the top's ECO and
final stages run first, has a fault test in ``tests/faults/lef_faults.sh`` (``make
lef-faults``, in CI's top lane). It compares the LEF that the top's floorplan read with the
placed partition's views, which another stage of another run wrote, and expects that to pass;
then it moves the first obstruction's west edge 0.1 um inside in a copy of those views and
expects the gate to stop with ``FDT: the top was built on another partition LEF``. On dec-21's
tree-stage LEF against the top's own floorplan-level abstract it passed, 1 passed, 0 failed.

The crossing report of the hand-off has fault tests of its own in
``tests/faults/handoff_faults.sh`` (``make handoff-faults``). One of them adds the false
path from clk_half to clk_core to the partition's SDC and expects the report to refuse it.

The script reads the partition's ``3_place.odb``, ``4_cts.odb`` and ``6_final.odb`` and the
top's ``3_place.odb`` by default. ``FAULT_PLACED_DB``, ``FAULT_CTS_DB``, ``FAULT_ROUTED_DB``
and ``FAULT_TOP_DB`` name others. A missing database fails the tests that need it. The
whole run takes about ten minutes on one thread.

Last runs
---------

The partition was read from its routed database (``6_final.odb`` of the flow in
``build/fdt_dec``, the tree of run dec-06), extracted by ``write_views.tcl``. No routed or
clock tree database of the top existed, so the top ran on its placed database of the flow
in ``build/top09`` (487.68 x 243.84 um) with ideal clocks and placement parasitics, the
partition's placed database of run dec-05 in every copy and the top SDC of commit
``710b4a4``. Those top figures show only that the checks work there. The commands were::

    make -k -j3 -f scripts/checks/checks.mk checks-fdt_dec
    make -k -j3 -f scripts/checks/checks.mk checks-flat checks-crossings-fdt_top checks-slvt-fdt_top \
        checks-floorplan-fdt_top CHECK_TOP_DB=.../top09/.../3_place.odb CHECK_DEC_DB=.../3_place.odb \
        CHECK_CLOCKS=ideal

======================  =======  ============================================================
check                   verdict  figures
======================  =======  ============================================================
clock_tree fdt_dec SS   pass     insertion 290.5 ps (clk_core) and 265.4 ps (clk_half), skew
                                 47.2 and 8.0 ps, crossing skew 14.7 ps
clock_tree fdt_dec FF   pass     insertion 188.7 and 154.9 ps, skew 37.2 and 8.4 ps, crossing
                                 skew 28.3 ps
crossings fdt_dec SS    fail     clk_core to clk_half hold -3.9 ps, from ``scan_in[3]`` to the
                                 scan input of ``u_out.msg_data[401]``
crossings fdt_dec FF    pass     worst hold +7.3 ps, no multicycle set
slvt_share fdt_dec      pass     9.4%
outline_layers fdt_dec  pass     highest routed layer M6
flat_timing func SS     fail     top09: clk_core to clk_core -382.4 ps, clk_half to clk_core
                                 -246.5 ps, message lanes into the top +1,519.8 ps or more
flat_timing func FF     pass     top09: worst hold +0.4 ps
flat_timing shift SS    pass     top09: worst hold +12.7 ps
flat_timing shift FF    pass     top09: worst hold +0.4 ps
crossings fdt_top SS    fail     top09: clk_half to clk_core setup -246.5 ps into the tracker's
                                 issue stage, every other pair met
crossings fdt_top FF    pass     top09: no multicycle set
slvt_share fdt_top      pass     top09: 14.2%
outline_layers fdt_top  fail     top09: outline 2.00:1 passes, no routed net to check
======================  =======  ============================================================

The floorplan check passes the top09 placement at 52.4%. On the routed partition it reports
96.2%, since it counts the decap fill cells that the flow adds before routing.

All ten fault tests passed on the partition's ``3_place.odb``, ``4_cts.odb`` and
``5_route.odb`` and the top09 placement. With the defaults (``make checks-faults``) eight
passed and the two top tests failed, because the older top placement in
``build/fdt_top`` fails both checks without a fault (outline 1.45:1, and clk_core to pclk
setup -5.5 ps in shift at SS on the core reset synchronizer path), so it cannot show a
planted fault.

The clock tree check at the top was tried only on a stock tree that we built on a copy of an
earlier top placement to exercise the script. That tree is not the project's and misses
every limit (clk_core insertion up to 4.9 ns), so it is no result.

The shift rows above, and every shift session before the clock gate copies, read the kit's
libraries as they are, so they timed no register behind a clock gate.

Shift mode with the clock gate copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We timed dec-15 in shift from its ``6_final.odb`` (views by ``write_views.tcl``, committed
SDC, propagated clocks), once with the scripts of commit ``7b556ce``, which read the clock
gates from the kit, and once with the copies. 7,697 of the partition's 9,471 registers sit
behind its 57 clock gates.

=================================  ==========  ==========  ==========  ==========
figure                             SS, kit     SS, copies  FF, kit     FF, copies
=================================  ==========  ==========  ==========  ==========
unconstrained endpoints            9,521       0           9,521       0
setup endpoints timed              3,845       19,545      3,845       19,545
gated registers with SI timed      0           7,697       0           7,697
worst setup, clk_core (ps)         4,421.1     4,424.6     4,564.8     4,572.1
worst setup, reset (ps)            872.9       872.9       878.8       878.8
worst hold (ps)                    29.3        13.6        5.3         0.6
=================================  ==========  ==========  ==========  ==========

Both worst holds with the copies end at scan inputs of gated registers
(``u_header.g_slot[1].data_q[64]`` at SS and ``u_lane1.g_entry[2].entry_q[128]`` at FF).
The worst clk_core setup is the input ``flit_data[486]``. Its budget counts from the mean
clock arrival of the registers, which now takes in the gated ones. Both sessions pass, as
do func at SS and FF with the new check. The partition's crossing report is the same with
both scripts in func at SS and in shift at SS and FF (report, table and excerpt compared).

``make checks-flat`` ran on top-20's layout in ``build/top_b`` with dec-15 in every
partition copy, in 11 minutes with two jobs. No session found an untimed register input. In
shift at SS the old scripts left 67,658 endpoints unconstrained, 1,072 of them ports. The
shift figures of the top, with the old scripts on the same views:

=========  ========  =====  ==========  ==========
session    clock     check  kit (ps)    copies (ps)
=========  ========  =====  ==========  ==========
shift SS   clk_core  setup  -112.0      -107.4
shift SS   clk_core  hold   -684.0      -1,025.7
shift SS   pclk      hold   37.5        -0.1
shift FF   clk_core  setup  37.0        32.0
shift FF   clk_core  hold   -428.4      -725.1
shift FF   pclk      hold   12.6        -6.2
=========  ========  =====  ==========  ==========

The worst shift hold at SS (``u_link1.up_head_q[70]`` to the scan input of
``u_link1.u_capture.u_fifo.rec_data[13]``) is the one that the crossing check found in
shift on this layout. The pclk misses are new, on scan inputs in the register block
(``scan_in[22]`` to ``u_regs.apb_prdata[1]`` at SS). The func sessions, which read the kit's
libraries as before, missed 13 clock pairs at SS and 10 at FF on this layout.

All 14 fault tests passed with the defaults, on dec-15's databases and the top placement
in ``build/fdt_top`` that top-20 was routed from, in six minutes on one thread.
``flat_kit_clock_gates`` failed the planted session with 9,518 untimed register inputs.

All 19 fault tests passed with the defaults on the databases of run dec-20 and top-41's
placement in ``build/fdt_top``, among them ``clock_unclocked_register`` (3 register inputs
timed against no clock) and ``clock_unclocked_row`` (one sink reached by no clock).
