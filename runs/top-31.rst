top-31: the top rebuilt, and its scan chains ordered by clock gate and leaf after the tree
=========================================================================================

Synthesis, floorplan and placement from the checkout at ``5f21e88``, with the partition's
floorplan-level abstract (the routed views were not yet written), then the tree stage of
``f7bd6b2`` on dec-18's routed views::

    make top-abstract && make -C flow/fdt_top synth NUM_CORES=4
    make -C flow/fdt_top floorplan place FDT_DEC_VIEWS=build/fdt_top/abstract NUM_CORES=6
    make -C flow/fdt_top cts FDT_DEC_VIEWS=build/fdt_dec/views NUM_CORES=8

Synthesis took 6.5 minutes, and the tree stage 41. The tree stage now chains the top's
scan flops again by clock gate and leaf, as the partition's has since dec-16::

    [INFO FLW-0961] 241 of 379 clock gates retapped towards the free registers' mean of 549.7 ps
    [INFO FLW-0964] clk_half: 3 delay buffers at its divider, -5.6 ps behind clk_core's mean
    [INFO FLW-0964] clk_qtr: 0 delay buffers at its divider, -1.7 ps behind clk_core's mean
    [INFO FLW-0931] scan order after, chains 16 to 21: 32502 flops, 389 gate and 3806 leaf changes, 151875 um between neighbours
    [INFO FLW-0931] scan order after, chains 22 to 22: 88 flops, 3 gate and 9 leaf changes, 120 um between neighbours
    worst slack max -88.8

Setup after the tree's repair is -88.8 ps (-44.0 ps in top-29). Hold repair, global route
and the own clock check were not run on this tree, so how far the new order cuts the top's
hold buffers is not known yet. The placement was made on the floorplan-level LEF of the
partition, so this database cannot go on to detailed route: the routed LEF's obstructions
differ (the ``macros:lef`` finding of top-21), and the top must be placed again on dec-18's
views before it is routed.
