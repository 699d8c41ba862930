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
