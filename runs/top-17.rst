top-17: top-14's tree database routed with its overflow, stopped in global route
================================================================================

Netlist of top-11 (RTL ``f4ee05a``), tree database of top-14 (flow of ``c7f4dd6``), taken
on without hold repair (``TOP_HOLD_REPAIR=0``) and globally routed with the overflow left in
place (``-allow_congestion``, ten extra iterations a set) on ten cores::

    make -C flow/fdt_top hold-cts route final WORK=build/top17 TOP_HOLD_REPAIR=0 NUM_CORES=10

The aim was a first layout of the top to GDS, however dirty, so that sign-off could read
every class of violation. Pin access took about 15 minutes. After each set of ten extra
iterations the global router took the trunk rule off the clock nets in congested gcells and
started the set again::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 1/10
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_113_clk_core
    ...

=======  ==================================  ==========
set      clock nets whose rule was removed   duration
=======  ==================================  ==========
1        86                                  about 30 min
2        75                                  about 30 min
3        67                                  about 30 min
4        stopped in its fourth iteration     n/a
=======  ==================================  ==========

The run was stopped after two hours in global route, with no database written. With 98,132
overflow at placement (top-14), the number of sets was not bounded, and top-18's floorplan,
with a third of the overflow, was ready by then.

Fix
---

The top's die grew to 509.8 x 254.9 um (top-18), and global route now makes two extra
iterations a set.

Not run: detailed route, GDS, sign-off.
