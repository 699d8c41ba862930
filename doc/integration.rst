Integration notes
=================

These notes are for the chip team that places ``fdt_top`` and drives its ports, and for
anyone who places ``fdt_dec`` on its own. Port names, formats and registers are in the
interface note, and the clocking and reset design in the plan.

The top is being redesigned onto a 2:1 die of at most 86,000 um2 (about 415 x 207 um). Figures
of the top below that depend on its layout are figures of the run named with them (top-20,
a 509.76 x 254.88 um die, and its sign-off run top-21), not of the final design. The partition
figures are those of its signed-off run dec-15.

Clocks
------

``clk_core`` comes from the chip PLL at 1,125 MHz and enters each level at the centre of its
north edge. The block makes its own clk_half and clk_qtr from it, so it needs no other clock
of the core family. ``pclk`` (100 MHz) is asynchronous to ``clk_core`` and may stop while
``presetn`` is low. The chip's tree must meet the insertion delays that the block is balanced
to, and the neighbours that exchange data with the block balance their port registers to the
insertion figures handed over with each level (hand-off, below).

The specification allows at most 595 ps of insertion from the block pin on clk_core and
714 ps on the divided clocks, and 100 ps of skew across the hierarchy. The partition meets
both inside its own tree (302.1 ps at most on clk_core and 263.3 ps on clk_half from its pin at
SS, own clock check of dec-15's database). The top does not yet: 921.4 ps on clk_core and
1,357.4 ps on clk_qtr at SS in top-21.

Divider strobe and phase
------------------------

Six dividers run inside the block: a /2 in each partition, and a /2 and a /4 at the top. The
chip aligns them with ``div_sync``:

- Pulse ``div_sync`` for at least one core cycle while ``core_rst_n`` is low. Its last cycle
  high must end at least four core cycles before ``core_rst_n`` rises.
- If edge n is the last clk_core edge that samples ``div_sync`` high, clk_half and clk_qtr
  rise together on edge n + 3, clk_qtr then rises on every fourth edge and clk_half on every
  second. The same strobe clears the timestamp counters.
- A strobe while ``core_rst_n`` is high is ignored, since realigning in traffic would
  shorten a divided period and clear the timestamps under open transactions.
- ``qtr_phase`` is high in the core cycle that ends on a rising clk_qtr edge (from edge n + 2
  to n + 3, and every four cycles after). The trace memory controller must run its own /4
  divider from the same PLL tree and release it with the same ``div_sync``, or align it to
  ``qtr_phase``, so that its clk_qtr has the phase of ours.

Each partition drives ``half_phase`` to the top, which sets a sticky mismatch bit in status
if any partition's phase differs from its own. A partition placed on its own gets
``div_sync`` already registered once, as the top sends it, so its clk_half rises on the second
edge after the last one that samples the strobe high at its pin.

Reset sequence
--------------

``core_rst_n`` resets the core family (clk_core, clk_half and clk_qtr) and ``presetn`` the
APB domain. Both are asynchronous, active low and independent, and each level has its own
synchronizer for each reset that it uses.

====  ==============================================  =============================================
step  chip                                            block
====  ==============================================  =============================================
1     ``clk_core`` runs, ``core_rst_n`` and           the dividers run at an unknown phase, flit
      ``presetn`` low                                 beats are dropped and not counted,
                                                      ``rec<j>_valid`` is 0, core-family APB
                                                      accesses end at once with ``apb_pslverr``
2     ``div_sync`` pulsed as above                    all six dividers take one phase
3     ``core_rst_n`` released                         each level leaves reset two clk_core edges
                                                      later, and a flit beat in the next cycle
                                                      is taken
4     ``presetn`` released, before or after step 3    the register block resends the whole
                                                      configuration to the core family at the
                                                      release of either reset
5     a later core reset may carry the strobe of      without a strobe the dividers keep their
      step 2 or none                                  phase and the timestamps keep counting.
                                                      With one, all six realign together and
                                                      the timestamps restart from 0
====  ==============================================  =============================================

Reset assertion reaches every level's synchronizer within one core cycle (888 ps, bounded in
both levels' SDC). A release seen one cycle apart by two levels is harmless, because the
dividers and timestamps follow the strobe, not the reset.

Port timing
-----------

Budgets count from the mean clock arrival at the level's own registers. The hand-off SDC of
each level names the register that sets that mean.

``fdt_top``:

=================================  ========  =====  ==========================================
ports                              clock     edge   budget outside the block
=================================  ========  =====  ==========================================
``flit<k>_*``                      clk_core  south  input 440 ps
``trig_out``                       clk_core  south  output 440 ps
``rec<j>_valid``, ``rec<j>_data``  clk_qtr   north  output 1,420 ps
``rec<j>_ready``                   clk_qtr   north  input 1,600 ps
``div_sync``                       clk_core  north  input 440 ps
``qtr_phase``                      clk_core  north  output 440 ps
``apb_*``                          pclk      west   5.0 ns each way
``core_rst_n``, ``presetn``        none      west   asynchronous, 888 ps to every synchronizer
``scan_in``, ``scan_out``          clk_core  west   func: 440 ps, hold checks only; shift: 4.0 ns each way
``test_mode``, ``scan_en``         static    west   held by case analysis in each mode
=================================  ========  =====  ==========================================

Chain 22 of ``scan_in`` and ``scan_out`` is timed on pclk.

``fdt_dec``, derived in the timing budgets note:

===========================================================  ========  =====  ====================
ports                                                        clock     edge   budget outside
===========================================================  ========  =====  ====================
``flit_valid``, ``flit_data``, ``flit_sb``                   clk_core  south  input 500 ps
``div_sync``, ``cfg_enable``, ``cfg_stat_sel``, ``scan_in``  clk_core  north  input 500 ps
``half_phase``, ``stat_data``, ``scan_out``                  clk_core  north  output 500 ps
``msg_valid``, ``msg_data``                                  clk_half  north  output 1,120 ps
``core_rst_n``                                               none      north  asynchronous, 888 ps
every port in shift                                          clk_core         5.0 ns each way
===========================================================  ========  =====  ====================

Every minimum is 0. The partition's Liberty views have no arcs for ``msg_*``, which are
launched by clk_half behind the partition's own divider, so the top times those ports in flat
timing (``make checks-flat``) and the crossing report.

Scan
----

``test_mode`` is 1 in scan and bypasses the six dividers, and ``scan_en`` is the test enable of
every clock gate. In shift both ``clk_core`` and ``pclk`` run at 100 MHz. ``scan_en`` is held at
0 in functional operation, ``scan_out`` is then not to be sampled and ``scan_in`` is ignored.
Falling-edge flops lead each chain.

===========================================  ===========================  ====================================
ports                                        chains                       flops per chain
===========================================  ===========================  ====================================
``scan_in[4k+3:4k]``, ``scan_out[4k+3:4k]``  the four chains of u_dec<k>  2,367 or 2,368 (dec-15's partition)
``scan_in[21:16]``, ``scan_out[21:16]``      the top's core family        4,854 or 4,855 (run top-20)
``scan_in[22]``, ``scan_out[22]``            the top's pclk chain         88 (run top-20)
===========================================  ===========================  ====================================

A partition on its own has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``.

Power
-----

Both levels have rails on M1 and M2 and straps on M5 and M6 at a 5.4 um pitch. The
partition's supply pins are its M6 straps (0.288 um). The top's supply pins are its own M7
straps, 0.544 um wide with VDD and VSS alternating at a 10.8 um pitch, which run the height of
the core, cross the partitions and land on their M6 straps.

Static IR drop is shared between the levels, 1.0% of the supply inside a partition and 2.0%
at the top, which keeps the two within the specification's 3% per rail. Sign-off feeds each
level where the level above contacts it, so the chip grid must contact the block there:

=========  ====================================================================================
level      contacts that sign-off's IR drop assumes
=========  ====================================================================================
fdt_dec    where the top's M7 straps cross the partition's M6 straps: VDD at x = 3.352 um and
           VSS at x = 4.440 um from its west edge and every 10.8 um after, every 5.4 um in y
           (VDD from y = 1.977 um, VSS from y = 1.593 um)
fdt_top    where the chip's M8 straps cross the top's M7 straps, every 21.6 um in y from
           y = 10.8 um; ``make -C flow/fdt_top power-sources`` writes them from the top's
           floorplan (12 rows on top-20's die)
=========  ====================================================================================

A chip grid with fewer contacts must allow for a larger drop inside the block. Power assumes
3 mW per ``fakeregfile_128x64`` and 12 mW per ``fakeram7_256x256``. The partition's drop is
0.60% (dec-15). The top's is 4.08% on VDD and 2.99% on VSS in top-21, over its share.

Partition LEF
-------------

The top places and routes on an abstract of ``fdt_dec``: its die, its pins (on M5 at the
north and south edges, fixed at the partition's floorplan) and one obstruction over the
whole die on every layer from M1 to M6 (``flow/scripts/partition_lef.tcl``). The flow's
abstract writer obstructs each occupied layer over the bounding box of the block's shapes,
which grows as the partition is routed (1.08 um from the west and east edges at its
floorplan, 0.427 um once routed); the cover obstruction makes that box the die at every
stage, so the LEF written at the partition's floorplan, placement, tree stage and final
stage is the same file (run dec-21 compared them). The top may therefore be placed on an early stage's views, and it
routes over the partition on M7 alone. The top's ECO and final stages stop when the views
they read hold another LEF than the one that the top's floorplan read (``same-lef``).

Hand-off
--------

``make handoff HANDOFF_DEC_RUN=dec-NN HANDOFF_TOP_RUN=top-NN`` writes the hand-off from the
final databases of both levels (``CHECK_DEC_DB`` and ``CHECK_TOP_DB``, by default each flow's
``6_final.odb``), with ``make -j3`` at most, since each top session takes about 5.5 GB. The rules
are in ``scripts/handoff/handoff.mk``. Text views go to ``handoff/``, which is committed with
the run that made them, and large files to ``build/handoff/``:

=============================  ============  ===============================================================
view                           where         from
=============================  ============  ===============================================================
GDS                            build         the flow's ``6_final.gds``, which must be newer than the database (the top's holds the partition's layout)
netlist, logic only            build         the database, through the own checks' view writer
netlist with physical cells    build         the same session, with fill, taps, decaps and supply pins
SPEF at SS, TT and FF          build         one extraction, since the kit has one set of rules
SDC for func and shift         ``handoff/``  each level's constraints as the timer holds them at SS
LEF, Liberty at SS, TT and FF  ``handoff/``  one OpenROAD session a corner, func, no driving cell
pin table                      ``handoff/``  the database and the hand-off SDC: edge, layer, offset, clock per mode, bus order
insertion delays, SS and FF    ``handoff/``  a flat session on the hand-off views
own clock check, SS and FF     ``handoff/``  ``scripts/checks/clock_tree.tcl``
divider reset simulation       ``handoff/``  gate level on the hand-off netlists: log excerpt and picture
crossing report                ``doc/``      ``make crossing-report``
manifest                       ``handoff/``  commit, runs and every view with its sha256
=============================  ============  ===============================================================

The insertion tables give, for the registers behind the flit ports and at the record ports
(at the partition, the flit and message ports), the late clock arrival from the block pin per
clock: minimum, maximum, mean, their spread and the window that a neighbour's register must
keep to stay within 100 ps of all of them. The Liberty views have no arcs for ports on a
divided clock, so those ports are handed over by their SDC, their insertion figures and the
crossing report. The target stops on a missing database or GDS, a GDS older than its
database, an unnamed run, a session that does not print its verdict, or any view missing from
the manifest's list. ``make handoff-faults`` plants a false path in the partition's SDC, an
out-of-phase divider in the top netlist and a missing database, and requires each to fail.

No hand-off is committed yet, because the top is not final. The generators were run once in
full on dec-15 and on top-20's layout, in about 35 minutes with three jobs, and
``doc/crossing_report.rst`` is the crossing report of those two runs. Their figures are those
of the two runs:

- The partition's port registers arrive at 271.3 ps (flit, clk_core) and 260.5 ps (message
  lanes, clk_half) on average at SS, each group within 11.3 ps, and its own clock check passes
  at SS and FF.
- The top's flit registers arrive at 694.7 to 759.3 ps on average at SS, and its record port
  registers spread over 321.5 ps (link 0) and 445.2 ps (link 1), so on top-20's layout no
  latency of the trace controller is within 100 ps of all of them.
- All six dividers stay in phase at 116 core edges of the gate-level reset simulation.
- The crossing report lists no false or excepted crossing, and 37 groups with negative slack,
  all at the top (for example clk_half to clk_qtr hold at -601.8 ps in func and -1,025.7 ps in
  shift at SS).
