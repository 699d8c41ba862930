top-45: top-44's tree with the kit's hold buffers, to detailed route
====================================================================

top-44's tree database (``4_1_cts.odb``) with the hold step allowed the kit's hold buffers
HB1xp67 to HB4xp67, which the platform's dont-use pattern ``*xp*`` holds back
(``flow/scripts/hold_cells.tcl``, ``FDT_HOLD_CELLS``, committed in ``27043b9``). The hold step
ran in a copy of ``hold_repair.tcl`` that differs from the committed one only in its output
file's name; the global route and what follows ran with the committed flow::

    make -C flow/fdt_top global-route WORK=<top-45> FDT_DEC_VIEWS=build/fdt_dec/views NUM_CORES=8
    make -C flow/fdt_top detail-route WORK=<top-45> FDT_DEC_VIEWS=build/fdt_dec/views NUM_CORES=14

=====================================  ========================  ========================
figure                                 top-44 (BUFx2 and up)     top-45 (with HB cells)
=====================================  ========================  ========================
hold step on the tree (FF and SS)      4,560 found, 9,052        4,560 found, 1,158
                                       buffers, +0.3 ps          buffers, +1.5 ps
area added by the hold step            +0.8%                     +0.7%
global route overflow                  0                         0
global route wire                      1,971,664 um              1,958,834 um
first read on global routes (SS,       -322.8 / -151.8 ps        -240.4 / -82.5 ps
setup / hold, before repair)
setup at SS after the session's        +2.1 ps                   +0.7 ps
repair
hold step on the global routes         1,274 found, 1,747        886 found, 648 buffers,
                                       buffers, +0.6 ps after    -12.8 ps after the
                                       the incremental route     incremental route
scan shift hold step                   6 found, 9 buffers        8 found, 6 buffers
=====================================  ========================  ========================

The session's setup repair removed 56 buffers in top-45 (4 in top-44), hold buffers among
them, which the hold step on the routes then put back. The global route sessions of both runs took
27 minutes side by side (pin access included, no access failure reported), the hold step on
the routes 4 to 5 minutes and the shift step under 3.

Detailed route
--------------

``make -C flow/fdt_top detail-route`` on 14 threads, with nothing else running but the CI run
for 20 of its minutes: 51 min 31 s from start to the filled database (pin access included),
8 h 15 min of CPU, 20.7 GB at its peak. The passes left 86,776, 20,449, 18,339, 1,308, 172,
27, 4, 2, 2 and 0 violations: the route ended clean, with no antenna violation, 1,648,514 um of wire and
2,045,958 vias. top-34's route of the banked top took 3 h 15 min on seven threads with about 13,000
more cells.

ECO and final stage
-------------------

``make -C flow/fdt_top eco final`` on 14 threads (``263bcd7``), from 01:47, on the routed
partition's views; ``same-lef`` found the routed views' LEF equal to the one the top was placed
on. The sessions read the extracted parasitics (``top_eco.tcl``)::

    flow, before setup repair slow setup: worst -37.1 ps, 504 endpoints below zero, -4986.5 ps in all
    flow, before setup repair slow hold: worst -3.6 ps, 10 endpoints below zero, -20.7 ps in all
    (317 slew and 21 capacitance violations: 420 buffers in 309 nets)
    flow, after setup repair slow setup: worst 0.0 ps, 0 endpoints below zero, 0.0 ps in all
    setup: 485 cells new, resized or moved; 1647 nets routed again, 754 of them of 307 abutting cells
    flow, before hold repair fast hold: worst -8.8 ps, 171 endpoints below zero, -590.2 ps in all
    flow, after hold repair fast hold: worst 0.0 ps, 0 endpoints below zero, 0.0 ps in all   (242 hold buffers)
    shift, before shift repair fast hold: worst 0.0 ps, 0 endpoints below zero, 0.0 ps in all

The three sessions took 11 minutes. The ECO route's first attempt stopped on a pin without
access (DRT-1231, the scan enable of ``u_link0.u_tracker.gen_bank[5].u_bank.port_info[5]``)
after 8 minutes; the second, with that net's wire taken off too, ended clean in 20 minutes
(15,374, 1,183, 627, 59, 20, 20 and 0 violations). The flow's final report (its own supply
model, not sign-off's feed points) gives 3.46% static drop on VDD and 3.44% on VSS. The GDS
merge stopped on a duplicate ``fdt_dec`` macro: the copy of the partition LEF kept among the
results was read with the DEF. With the copy moved to the work folder (``6ed14c7``) the merge
step alone (the flow's ``do-gds``) wrote ``6_final.gds`` at 02:42. Stage by stage on this session's clock: tree 22:49 to
23:25 (top-44's), hold step 23:43 to 00:10 (four threads), global route session with the hold
and shift steps on the routes 00:14 to 00:47, detailed route 00:50 to 01:41, ECO 01:47 to
02:26, final report to 02:35 and GDS at 02:42; the stages add up to 3 h 22 min from
placement.

Sign-off of the layout and timing groups
----------------------------------------

::

    signoff run signoff/fdt_top.toml -D work=<top-45> -j 14 --only layout,timing --out build/signoff/top-45

    PASS  placement    4 of 4 items passed, 75 s
    PASS  grid         7 of 7 items passed, 195 s
    PASS  power        4 of 4 items passed, 1205 s
    PASS  macros       15 of 15 items passed, 1208 s
    PASS  parasitics   3 of 3 items passed, 1269 s
    OPEN  electrical   1 of 13 items passed, 1270 s
          fail slew/func/SS: 180 pins over; worst u_regs.thresh1_q[2]$_DFF_P_/SI 0.8396 ns, wire12642/Y 0.8229 ns
          fail capacitance/func/SS: 4 pins over; worst wire12642/Y 34.99 fF (at most 23.04)
    OPEN  slack        39 of 42 items passed, 1273 s
          fail setup/func/SS: -0.16286 ns, u_link1.u_capture.u_buffer.head_valid[0]$_SDFF_PP0_/QN to
               u_link1.u_capture.u_packer.gen_bank[0].gen_slot[3].slot[45]$_DFF_P_/D; 99 of 36549 endpoints miss
          fail hold/func/FF: -0.002342 ns, u_link1.u_tracker.gen_bank[2].u_bank.u_compare.pair_stamp[0] to
               ...gen_record[0].record_q[40]; 1 of 69144 endpoints miss (the same in shift)
    PASS  corners      11 of 11 items passed, 1273 s

The routing, IR drop, clocks, SDC, constrained and exceptions checks had not ended after 70
minutes (the timing audit sessions at SS were still running) and the run was stopped at the
end of the session; their results were not read.

The macros check passes with the routed partition's views, so the top placed on the
tree-stage LEF holds the LEF of the routed partition. The worst setup path runs through three
HB1xp67 cells named ``wire12318``, ``wire12317`` and ``load_slew12264``, 0.10 to 0.16 ns each
with up to 0.32 ns slew: the ECO's setup step repairs slew with ``repair_design``, and the
session had released the kit's hold buffers for its hold step, so the slew repair took them as
wire buffers. The same cells drive the slew and capacitance misses (``wire12642``,
``wire12665``). The ECO now releases them in its hold steps alone (``top_eco.tcl``); the ECO
has not run again on these routes.

Own clock check
---------------

On this run's database after the hold and shift steps on the global routes, with the routed
partition (``make checks-clock-fdt_top-SS checks-clock-fdt_top-FF CHECK_TOP_DB=<top-45>/5_1_grt.odb``;
wires estimated from the global routes)::

    SS  insertion clk_core                  all   64362   487.6   555.7   555.7   595  met
    SS  insertion clk_half                  all    4007   470.9   604.3   604.3   714  met
    SS  skew clk_core across levels         levels 64362  487.6   555.7    68.1   100  met
    SS  skew clk_half across levels         levels  4007  470.9   604.3   103.0   100  MISS
    SS  skew clk_core/clk_half crossing     paths   7490      -       -    99.9   100  met
    SS  skew clk_half/clk_qtr crossing      paths   4100      -       -    68.7   100  met
    FF  skew clk_core across levels         levels 64362  316.2   391.5    69.7   100  met
    FF  skew clk_half across levels         levels  4007  295.4   406.8    84.8   100  met
    FF  skew clk_core/clk_half crossing     paths   7490      -       -    65.7   100  met
    FF  skew clk_half/clk_qtr crossing      paths   4100      -       -    45.2   100  met
    CLOCK TREE CHECK FAILED at SS; CLOCK TREE CHECK PASSED at FF

The SS miss is four registers, ``u_link0.down_head_q[70,72,74,75]``, at 604.3 ps on one leaf,
36 ps after the next latest clk_half register (567.9 ps) and 103.0 ps after the partitions'
earliest clk_half register (501.3 ps); at the tree stage they were already at 603.6 ps. It is
one of the long leaf nets noted in top-43, which the 40 um cluster bound did not shorten.

The picture is of this run's database after the hold and shift steps on the global routes.

.. image:: top-45.png
