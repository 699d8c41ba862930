top-64: the current RTL through its tree and global route by make signoff
=========================================================================

This run builds the top from the checkout at ``babd0b6`` (the RTL of ``9f1d399``) with
``make signoff`` (``scripts/full.sh``), on the die, floorplan and settings of top-62 and
top-63, beside the partition's run dec-28. Two flow changes of ``babd0b6`` were made for it:

- The setup repair of the tree stage and of the global route session works on the worst
  endpoint alone when ``FDT_SETUP_MAX_ITERATIONS`` is set. OpenROAD 26Q2 checks
  ``-max_iterations`` only within one endpoint, so with 5% of the failing endpoints the tree
  stages of top-60, top-62 and top-63 ran past their bound and were stopped by hand, with
  no database written.
- ``make signoff`` synthesizes and places the top on the partition's floorplan views at
  once, instead of waiting for the partition's tree. Its tree is built on the tree-stage
  views, and its hold step and global route run on the routed views.

Synthesis, floorplan and placement took 42 minutes and the tree stage one hour.

==============================================  ======================  ========================
figure                                          top-63 (9f1d399)        top-64 (babd0b6)
==============================================  ======================  ========================
utilization outside the partitions              62.4%                   62.4% (62,695 um2)
setup at SS after placement                     -604.9 ps               -606.4 ps (TNS -6.14e6)
clk_core in the tree stage's report             673.6 to 835.3 ps       666.9 to 823.9 ps
setup at SS after the tree, before repair       -863.2 ps               -752.2 ps
setup at SS after the tree stage's repair       -314.7 ps, stopped      -323.9 ps, database written
hold step at FF on the tree (routed views)      not run                 8,914 endpoints, 8,321
                                                                        buffers, -134.2 ps left
global route overflow                           not run                 80,251 (M2 47,359)
==============================================  ======================  ========================

The tree stage's repair took 2,996 resizes (2,710 of them Vt swaps), 27 buffers and 57 pin
swaps over the worst endpoint's path. It moved the worst slack from -752.2 to -323.9 ps
and left TNS at -5.53e6 ps on 30,883 endpoints. The worst endpoint is still a hold
entry's word input of a bank::

    final |  1 | 2996 | 27 | 0 | 57 | +0.0% | -323.863 | -891065.4 | -5532395.5 | 30883 |
      u_link1.u_tracker.gen_bank\[2\].u_bank.gen_hold\[8\].hold_q\[18\]$_DFF_P_/D

The hold step stopped at -134.2 ps on the group stage's entry registers (RSZ-0064). Its
8,878 hold cells stand as follows: 6,751 in the band above the partitions, 706 in the side
strips and 1,421 in the 4 um strip below the partitions, beside the flit inputs.

Own checks on the tree database after the hold step
---------------------------------------------------

These ran with placement parasitics and the routed partition in place
(``make checks-clock-fdt_top checks-flat-func-SS checks-flat-func-FF CHECK_TOP_DB=<4_cts.odb>``):

=========================================  ==============  ==============  =========
figure                                     SS              FF              limit
=========================================  ==============  ==============  =========
clk_core insertion                         823.9 ps        567.7 ps        595 ps
clk_half insertion                         768.3 ps        487.4 ps        714 ps
clk_qtr insertion                          767.2 ps        466.4 ps        714 ps
clk_core skew across levels                125.3 ps        115.0 ps        100 ps
clk_core/clk_half crossing skew            80.8 ps         127.7 ps        100 ps
clk_half/clk_qtr crossing skew             58.7 ps         28.9 ps         100 ps
clk_core skew inside each partition        79.3 ps                         80 ps
``msg_*`` receive inputs, flat setup       +1,293.8 ps     +1,478.5 ps
``msg_*`` receive inputs, flat hold        +12.8 ps        +14.8 ps
=========================================  ==============  ==============  =========

Flat timing at SS in func gives -409.2 ps from clk_half to clk_core (a receive stamp into
the group stage's rank) and -379.6 ps inside clk_core. It gives -13.6 ps of hold at SS
and -22.9 ps at FF from a bank's compare register into its record queue, and -16.6 ps at
FF from a receive stamp into a group entry.

Global route
------------

The global route ended its ten extra iterations with 80,251 overflow::

    M2    2019514   1289264   63.84%   11 /  2 / 47359
    M3    2983357   1906346   63.90%    2 /  6 / 11140
    M4    2294917   1160810   50.58%    9 /  1 / 14928
    M5    2372155    866761   36.54%    1 /  4 /  1320
    M6    1664632    608748   36.57%    7 /  0 /  5490
    M7    1669630    113186    6.78%    0 /  2 /    14

The map (``top-64-congestion.png``, from the router's report on the tree database) puts
almost all of it over the southern part of the four partitions, next to the strip below
them that holds the flit inputs' port buffers and 1,421 hold cells. The upper band with the
tracker is nearly free of overflow. Of the 1,421 hold cells in that strip, 1,414 drive the
flit ports' input buffers, so the hold step delayed the flit inputs at the top, ahead of the
partition's own hold buffers behind the same pins. top-45 routed this floorplan's row of
partitions with no overflow after a hold step of 1,158 buffers, and top-54 had 5,393. The
hold step here took 8,321.

The flit inputs' hold at FF on the tree database before the hold step shows why (one corner
loaded, the routed partition's views, one bit read, in an OpenROAD session of our own that
is not committed, as is the count of hold cells by place above)::

    468.5   clock network delay (propagated)      input delay counts from the mean arrival
    480.5   u_dec0/flit_data[300] (fdt_dec)       data arrival time
    425.4   u_dec0/clk_core (fdt_dec)
    103.3   library hold time                     the routed view's hold at the pin
    -56.2   slack (VIOLATED)

The routed partition's view asks 103.3 ps of hold at its flit pins at FF, while the top
clocks the partition pin 43 ps before its registers' mean arrival, from which the flit
ports' minimum input delay of 0 counts. Each of the 2,116 flit inputs therefore needs about
56 ps of delay at the top, with 323 ps of setup to spare, and the only place beside the ports
is the strip below the partitions. The partition's own flow repairs hold at these pins
against its own input delays, so the two budgets for the flit inputs' hold do not meet.

With that overflow the run was stopped in the global route session's repair of the
routes, before its setup repair and before detailed routing, so the session wrote no
database. The tree database after the hold step stays in the build folder. The last top layout that reached GDS and sign-off
is still top-45 (``6ed14c7``).

Run top-65 builds the tree again with the partition clock pins at the mean of the top's
tree (``b58b3ea``).

.. image:: top-64-congestion.png
