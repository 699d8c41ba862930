top-26: a smaller die, and two RTL paths shortened
=================================================

RTL ``6eb1e36``: the bank queue's space counts the head as gone (``8de3cea``) and the group
stage registers its other-message flags before summing them. The die is 497.88 x 248.94 um.
Synthesis, floorplan and placement on four cores, the tree stage on six::

    make -C flow/fdt_top synth floorplan place cts WORK=<folder> FDT_DEC_VIEWS=build/fdt_dec/views

=========================================  ==========  ==========
placed, SS, ideal clocks                   top-25      top-26
=========================================  ==========  ==========
cells synthesized                          164,960     165,258
utilization outside the partitions         45.7%       48.7%
overflow, congestion probe                 1,361       2,123
wire length (um)                           1,943,400   1,890,541
setup WNS (ps)                             -314.5      -202.7
setup TNS (ps)                             -1,369,296  -57,602
=========================================  ==========  ==========

The two paths of top-25 are gone. The worst path now runs from the group stage's bank rank
register across the link to a queue entry of every bank (-202.7 ps). The rank left the group
stage as a number, so each bank compared it and added its tail before it chose the column
data, behind buffers for the wires to all eight banks. ``f5f0ffb`` sends the bank and the
rank one-hot and lets the column data stop waiting for the space compare (run top-27).

After the tree, setup repair reached -47.8 ps. The mean insertions at SS were 627.4 ps on
clk_core, 527.4 ps on clk_half and 532.7 ps on clk_qtr::

    [INFO FLW-0913] u_half_div.half_state$_SDFF_PP0_/CLK moved to delaynet_157_clk_core, 6.4 ps from the target
    [INFO FLW-0961] 344 of 379 clock gates retapped towards the free registers' mean of 582.9 ps
    [INFO FLW-0957] mean slow-corner insertion 627.4 ps on clk_core
    [INFO FLW-0957] mean slow-corner insertion 527.4 ps on clk_half

Each divider register met its target within 6.4 ps, but the target is clk_core's mean, and
retapping 344 clock gates afterwards moved that mean, so clk_half ended 100 ps ahead of
clk_core. The repair script now retaps the gates first and the dividers after them (run
top-28). Global and detailed route were not run on this database.
