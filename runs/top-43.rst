top-43: tree attempt 6 with leaf clusters bounded to 40 um
===========================================================

top-42's placement (copied) with the tree builder's sink clusters bounded to 40 um
(``FDT_CTS_DIAMETER``, ``18b2a33``). The first try stopped in the tree stage's detailed
placement: two of the builder's dummy loads (CKINVDCx20) placed at the east die edge beside the
capture FIFO's output registers found no room (DPL-0036). The second ran without dummy loads, which the top's configuration
now sets by default::

    make -C flow/fdt_top cts global-route WORK=<top-43> NUM_CORES=7 FDT_DEC_VIEWS=build/fdt_dec/views \
        FDT_CTS_EXTRA=-dont_use_dummy_load

=====================================  ========================  ========================
figure                                 top-42                    top-43
=====================================  ========================  ========================
setup after the tree (flow, SS)        -13.8 ps                  -18.3 ps
clk_core late insertion at SS          491.8 to 567.1 ps         490.0 to 554.4 ps
clk_core groups from the target        -22.5 to +7.4 ps          -8.8 to +6.7 ps
clk_half late insertion at SS          480.8 to 566.4 ps         474.3 to 546.2 ps
mean FF insertion, clk_core / clk_half 393.7 / 419.3 ps          390.9 / 438.8 ps
FF hold before repair (constraints     4,214 endpoints,          3,128 endpoints,
alone, flow mode)                      worst -231.7 ps           worst -211.4 ps
hold repair (FF and SS in one          4,934 found, 10,621       4,366 found, 8,816
session)                               buffers, -4.0 ps after    buffers, +0.5 ps after
global route overflow                  0                         0
global route wire                      1,991,696 um              1,975,679 um
first read on global routes (SS,       -231.0 / -80.6 ps         -334.6 / -41.1 ps
setup / hold, before repair)
=====================================  ========================  ========================

The bound did not bound the leaf nets as expected: the tree has 245 leaf buffers against 603,
each with up to 30 sinks, and 36 leaf nets are longer than 60 um (16 in top-41), the longest
138.8 um on clk_half's free branch. The group means moved closer to the target, and the hold
endpoints fell by a quarter, but the bank index registers still miss hold by up to 67.3 ps before
repair, so the bank's gated and free branches remain the first cause. The clk_half mean at FF
moved 48 ps after clk_core's (25.6 ps in top-42), which the core/half crossing reads.

The own clock check at SS on this run's database after the hold step, with the partition's
routed database (``make checks-clock-fdt_top-SS``), passes::

    insertion clk_core                  all          64362     490.0     557.5     557.5     595  met
    skew clk_core across levels         levels       64362     490.0     557.5      67.5     100  met
    skew clk_half across levels         levels        4007     475.3     547.2      42.6     100  met
    sinks reached by no clock           all              0         -         -       0.0       0  met
    skew clk_core/clk_half crossing     paths         7489         -         -      46.4     100  met
    skew clk_half/clk_qtr crossing      paths         4101         -         -      86.0     100  met

pclk spans 225.5 to 334.2 ps (108.7 ps, not judged; 308.4 ps in top-41). The check was not run
at FF.
Global route spent 29 minutes in pin access and routed with no overflow. The session's repair
(810 buffers for slew and capacitance, 1,142 cells resized (1,058 by threshold voltage), setup repair on the worst 5% of the failing endpoints) ends at +3.4 ps setup at SS
on the global routes, with the SS read of hold at -41.7 ps (``5_1_grt.log``). The hold step on
the global routes (FF and SS) and the scan shift step had not ended when this record was
written; their figures are not read.

The picture is of this run's database after the hold step.

.. image:: top-43.png
