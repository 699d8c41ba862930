top-65: partition clock pins at the mean of the top's tree
==========================================================

In top-64 the partition clock pins were brought to the midpoint of the top's clk_core sinks.
On that tree the sinks reach from 666.9 to 823.9 ps with a mean of 721.5 ps, so the
midpoint lies 24 ps after the mean. The flit ports' input delays count from the mean. Commit
``b58b3ea`` brings the pins to the mean instead. This run builds the tree stage again from
top-64's placed database, in a flow variant of its own on the same tree-stage views::

    make -C flow/fdt_top tree FLOW_VARIANT=mean FDT_DEC_VIEWS=<tree-stage views> NUM_CORES=6

The flit inputs' hold was then read at FF on each tree database, before any hold step, with
one corner loaded and the routed partition's views (a session of our own, not committed, as
for top-64's reading):

===========================================  ====================  ====================
figure                                       top-64 (midpoint)     top-65 (mean)
===========================================  ====================  ====================
partition clock pins at SS                   482.3 to 483.5 ps     458.9 to 460.0 ps
partition clock pin at FF (u_dec0)           425.4 ps              411.4 ps
flit inputs below zero hold at FF            2,053                 1,824
worst flit input hold at FF                  -72.8 ps              -58.9 ps
setup at SS after the stage's repair         -323.9 ps             -323.9 ps
clk_core sinks in the stage's report         666.9 to 823.9 ps     666.9 to 823.9 ps
===========================================  ====================  ====================

The change removes about a quarter of the hold that the flit inputs need, and setup does
not move. Most of it remains. The routed view asks 103.3 ps of hold at the flit pins at FF.
The top's flit data reach the pin 12 ps after the top's mean arrival (468.5 ps at FF), and the
pin's clock now comes at 411.4 ps. So the partition's flit registers still sit about 40 ps
after the top's mean at FF, while at SS they are centred on it. The two levels' budgets for
the flit inputs' hold must be brought together at FF. Either the partition delays its flit
inputs for an earlier arrival, or the top's trunk to the partition pins is balanced at FF
too. Neither has been tried. The hold step, global route and later stages did not run on
this tree.
