dec-17: the /2 register inside its chain; all checks but the record pass
=========================================================================

The placed database of dec-13 again, in dec-16's work folder, with the tree stage of
``e02600a``, on four cores::

    WORK_HOME=<copy> make -C flow/fdt_dec cts route shift-hold final NUM_CORES=4 LAYOUT_CORES=4
    signoff run signoff/fdt_dec.toml -D work=<copy> -j 4 --out build/signoff/dec-scanhold

In dec-16 the chains were stitched again by clock gate after the tree, and the /2 register, set
aside to the end, became the port register of ``scan_out[3]``. It now goes just ahead of the last
flop that has no clock mux above it, so that chain 3 ends on a clk_core register as before::

    [INFO FLW-0935] u_half_div.half_state$_SDFF_PP0_ on a trunk tap goes ahead of u_compact.first_stamp\[10\]$_DFF_P_
    [INFO FLW-0932] scan chain 3: 2368 flops, ends on u_compact.first_stamp\[10\]$_DFF_P_
    [INFO FLW-0931] scan order after, chains 0 to 3: 9469 flops, 60 gate and 908 leaf changes, 40282 um between neighbours
    [INFO RSZ-0046] Found 837 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2109 hold buffers.

Read by ``make -C flow/fdt_dec scan-hops`` on this tree database before its hold repair, 14
scan inputs are below zero at FF, 11 of them on the 60 hops between gates::

    [INFO FLW-0936] scan hops within one leaf (4_1_cts, flow): 8557, 0 below zero (0.0 ps in all), worst 13.6 ps, median 18.1 ps, median length 2.38 um
    [INFO FLW-0936] scan hops to another clock gate (4_1_cts, flow): 60, 11 below zero (-149.6 ps in all), worst -106.0 ps, median 10.2 ps, median length 17.93 um

The hop from the /2 register is the worst and takes its hold buffers in the tree stage, as it did inside a chain
before dec-16. The zero-delay scan shift simulation fails on a tree database before hold repair
wherever that register sits inside a chain (dec-15's tree database too, chain 3, 10 of 255 bits),
and passes on both routed databases.

Route and ECO
-------------

Hold repair after global route added 144 buffers and the shift-mode ECO 251 cells::

    [INFO FLW-0918] before repair, fast: worst hold -11.2 ps, 162 endpoints missing, -820.6 ps in all, by pin D 161 SI 1
    [INFO FLW-0916] 251 hold buffers, 502 of their nets and 263 nets of 184 abutting cells routed again

Detailed route took 44 minutes on four cores and the ECO's route from the guides 51 minutes, both
ending with no marker (15,808 and 15,784 after the first pass).

.. image:: dec-17.png

Sign-off
--------

::

    PASS  routing      6 of 6 items passed
    PASS  slack        36 of 36 items passed
    FAIL  record       16 of 18 items passed, 0 s
            fail cell_area_um2: 5689.2, recorded as 6040.6 (within 121)
            fail wire_length_um: 2.389e+05, recorded as 2.1619e+05 (within 4.32e+03)
    SIGNOFF FAIL fdt_dec (not signed off): 27 passed; failed: record

Every check passes but the record, whose figures are dec-15's. The clock pin over the slew
limit and the M4 marker of dec-16 did not come back with this route. The run was not repeated
with ``--record``, since ``runs/signoff.csv`` holds the figures that the signed-off dec-15
database is checked against.

=========================================  ============  ============  ============
figure (sign-off unless named)             dec-15        dec-16        dec-17
=========================================  ============  ============  ============
setup slack, func, SS                      +41.4 ps      +35.7 ps      +31.4 ps
least hold slack                           +0.6 ps       +0.9 ps       +2.1 ps
clock slew at TT                           40.6 ps       74.3 ps       34.8 ps
port register skew                         25.3 ps       201.0 ps      27.2 ps
routing markers                            0             1             0
hold buffers, routed                       7,400         2,549         2,500
wire length                                216,186 um    238,147 um    238,897 um
cell area                                  6,040.6 um2   5,691.9 um2   5,689.2 um2
utilization (``check_floorplan.tcl``)      67.1%         63.3%         63.2%
static IR drop                             0.60%         0.63%         0.63%
=========================================  ============  ============  ============

Own checks on ``6_final.odb`` (``make -k checks-fdt_dec``): outline and layers, SLVT, the clock
tree (clk_core 303.6 ps at most at SS, skew 60.1 ps) and the crossings pass at SS and FF. The scan
shift simulation passes through all four chains.

The utilization check still fails, 63.2% against 54% with 5 points allowed. Placement gives
55.4%, the tree 5.7 points and the 2,500 hold buffers 2.0, of which 1,732 sit behind the flit
inputs (dec-16). The hand-off views were written (``make views``) and not checked against the
database.

The run was then repeated with ``--record``, which writes dec-17's figures into
``runs/signoff.csv`` in place of dec-15's, so dec-17 is the signed-off partition::

    signoff run signoff/fdt_dec.toml -D work=<copy> -j 8 --record --out <folder>
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fdt_dec: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
