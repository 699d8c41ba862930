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
