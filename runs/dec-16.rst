dec-16: scan chains stitched again by clock gate after the tree
===============================================================

The placed database of dec-13 (RTL ``ce1c1bf``) in a work folder of its own, with the tree
stage of ``0a97192``, on four cores::

    WORK_HOME=<copy> make -C flow/fdt_dec cts NUM_CORES=4 LAYOUT_CORES=4
    WORK_HOME=<copy> make -C flow/fdt_dec route shift-hold final NUM_CORES=4 LAYOUT_CORES=4
    signoff run signoff/fdt_dec.toml -D work=<copy> -j 4 --out build/signoff/dec-scanhold

Cause
-----

The routed partition of dec-15 stood at 67.1% against 54%. Its tree stage added 5,831 hold
buffers (425 um2), and hold repair after global route and the shift-mode ECO brought the routed
count to 7,400 (540 um2). We read the tree database of dec-15 before its hold repair at FF, as
the repair reads it (functional clocks, scan enable free, placement parasitics). Of the 3,097
endpoints below zero, 2,327 were scan inputs (-14.26 ns in all), 767 data pins (-17.64 ns, 512 of
them behind the flit inputs) and 3 clock gate enables. Sign-off's shift mode, read alike, gave
the same 2,327 scan inputs. Each scan input was traced to its launching flop, and the two flops' leaf
buffers and clock gates compared. ``make -C flow/fdt_dec scan-hops`` gives this table for a
copy of that database:

==========================  ======  ======  ===========  ============  ==============
hop in dec-15               hops    misses  worst slack  median slack  median length
==========================  ======  ======  ===========  ============  ==============
within one leaf             1,750   0       +13.6 ps     +17.3 ps      1.1 um
to another leaf, same gate  938     6       -7.0 ps      +13.3 ps      1.2 um
to another clock gate       6,777   2,321   -130.8 ps    +1.9 ps       1.0 um
==========================  ======  ======  ===========  ============  ==============

A typical miss is a hop of 1.5 um between neighbours under two gates::

    u_header.slot_stamp[5] -> u_ingress.beat_stamp[12]/SI   slack -27.0 ps
      launch  152.4 ps  clkbuf_2_2__f_u_header.stamp_clk    (u_header.u_stamp_gate)
      capture 200.6 ps  clkbuf_leaf_8_u_ingress.beat_clk    (u_ingress.u_beat_gate)
      clock to SI 28.5 ps

The worst is the /2 register on its trunk tap (27.8 ps) into the scan input of
``u_extract.odd_records[36]`` (188.5 ps). A hop within one leaf keeps about 17 ps, since the
flop's 29 to 31 ps from clock to QN cover the 8 ps of uncertainty and about 5 ps of hold time.
A hop to another gate loses the common-path credit below the trunk, about 12 ps, and takes the
other branch's insertion, and the gates' mean arrivals spread from 175 to 199 ps at FF (clk_half
155 ps). The chains were stitched by location before the tree, and bit k of a lane queue's eight
entries sits side by side, so 72% of the hops changed gate. The shift-mode uncertainty is the
specification's least and is not the cause, since same-leaf hops pass by 13.6 ps at least.
Lock-up latches were not tried, because they would be needed at each of 6,777 gate changes.

Fix
---

The tree stage (``clock_repair.tcl``, after the divider taps and before setup repair) now
sources ``scan_order.tcl``. It chains each scan group again by clock gate, from the latest mean
arrival at SS to the earliest, and within a gate leaf by leaf, also from late to early, with
leaves within 5 ps of each other walked by location. The sequence is cut into the four chains at
the same counts as before, and the flop on a trunk tap was set aside to the end::

    [INFO FLW-0931] scan order before, chains 0 to 3: 9469 flops, 6780 gate and 7718 leaf changes, 11737 um between neighbours
    [INFO FLW-0932] scan chain 3: 2368 flops, ends on u_half_div.half_state$_SDFF_PP0_
    [INFO FLW-0931] scan order after, chains 0 to 3: 9469 flops, 59 gate and 907 leaf changes, 40257 um between neighbours
    [INFO RSZ-0046] Found 837 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2109 hold buffers.

Read on the new tree database, 13 scan inputs were below zero before repair (-71.6 ps in all),
against 2,327. The picture shows the scan hops of both tree databases (``scan_picture.tcl``),
grey within one leaf, blue to another leaf of the same gate, red to another gate. Each gate's
flops are spread over its lane, so the hops are longer, with 218 over 20 um and the longest
125 um.

.. image:: dec-16.png

Sign-off
--------

Route from the guides and the shift-mode ECO ended clean (15,858 and 15,711 markers after the
first passes). The scan shift simulation passed on ``6_final.odb`` (``scan_shift.sh``). Sign-off::

    FAIL  routing      fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: _00153_ and net2505 at 31.149 70.164 um
    FAIL  clocks       fail port_skew/func/SS/clk_core: 0.20071 ns (at most 0.04444), u_half_div.half_state$_SDFF_PP0_/CLK at 0.05014, mean 0.2508; 1 of 566 port registers over
                       fail slew/func/TT: 74.262 ps (at most 60), u_lane0.g_entry[6].entry_q[80]$_DFF_P_/CLK; 1 of 9471 pins over
    FAIL  record       fail cell_area_um2: 5691.9, recorded as 6040.6 (within 121)
                       fail wire_length_um: 2.3815e+05, recorded as 2.1619e+05 (within 4.32e+03)
    SIGNOFF FAIL fdt_dec (not signed off): 25 passed; failed: routing, clocks, record

- Ending chain 3, the /2 register became a port register of ``scan_out[3]``, 200 ps ahead of the
  mean arrival. It now goes just ahead of the group's last flop that has no clock mux above it
  (run dec-17).
- The clock pin over the slew limit hangs on a leaf net of 7 loads over 23 um from a BUFx24, the
  same net as in dec-15, where every clock pin passed. The Corner_Spacing marker was not in
  dec-15 either. Both came out of this route and were not traced further.
- The record check compares with dec-15's figures, which the fix moves.

=========================================  ============  ============
figure                                     dec-15        dec-16
=========================================  ============  ============
scan hops to another clock gate            6,777         59
scan hops within one leaf                  1,750         8,558
length of the scan hops                    11,737 um     40,257 um
hold buffers, tree stage                   5,831         2,109
hold buffers, global route                 976           190
cells added by the shift-mode ECO          598           254
hold buffers, routed                       7,400         2,549
global route wire length                   276,121 um    301,575 um
setup slack, func, SS (sign-off)           +41.4 ps      +35.7 ps
least hold slack (sign-off)                +0.6 ps       +0.9 ps
wire length (sign-off)                     216,186 um    238,147 um
cell area (sign-off)                       6,040.6 um2   5,691.9 um2
utilization (``check_floorplan.tcl``)      67.1%         63.3%
=========================================  ============  ============

Of the 2,549 hold buffers left, 1,736 are on the flit inputs, whose registers
(``u_ingress.in_data``) are clocked about 20 ps after the mean arrival that the input delays
count from, and each takes about 30 ps at FF. The tree adds 516 um2 (5.7 points): 640 BUFx24
branch buffers with about 10 loads each (280 um2), 480 BUFx12 and 680 dummy loads (86 um2).
Neither was changed here.
