top-60: the current RTL on a die of 529.2 x 264.6 um
====================================================

Top-57 placed the hold lists of sixteen at 77.6% of the core outside the partitions, and
its tree stage found no room for 17 cells. Top-58 tried a die of 529.2 x 264.6 um and
stopped in detailed placement, because the placement's repair sized two fixed register
block flip-flops up to SDFHx4 in place over their neighbours four sites away. This run
keeps that die and leaves eight free sites after each fixed register block cell
(``flow/scripts/top_fixed_cells.tcl``), on the RTL of top-57 (d77de90), with the
partition's placed views for synthesis and placement and the views of its tree stage for
the tree, both from this machine's partition build of the same RTL::

    make -C flow/fdt_top flow FDT_DEC_VIEWS=<placed views> NUM_CORES=4
    make -C flow/fdt_top check timing FDT_DEC_VIEWS=<placed views>
    make -C flow/fdt_top tree FDT_DEC_VIEWS=<tree-stage views> NUM_CORES=6

==================================  ===================  ===================
figure                              top-57 (575863b)     top-60 (d77de90)
==================================  ===================  ===================
die                                 489.2 x 244.6 um     529.2 x 264.6 um
cells after synthesis               284,622              284,622
utilization outside the partitions  77.6% (62,226 um2)   62.1% (62,388 um2)
setup at SS after placement         -625.5 ps            -586.4 ps
TNS at SS after placement           -6,400,478 ps        -7,685,483 ps
detailed placement                  passed               passed
tree stage                          DPL-0036, 17 cells   setup repair stopped
==================================  ===================  ===================

The placement is legal and the clock tree was built. The worst path after placement is the
issue's decision in a bank, from the head's kind through the hold compares and the head's
take to the due count of the entry it takes::

    u_link1...gen_bank[7].u_bank.head_key[0]/QN          120.6
    _267078_/Y (OR4x1)                                   754.3   wait over the entries
    _267393_/Y (OR4x2)                                   936.9
    _420663_/Y (BUFx6f, fanout 9)                       1106.6   head's take
    u_link1...gen_bank[7].u_bank.hold_wait[47]/D        1418.6   -586.4 slack (VIOLATED)

The tree stage's own report at SS (placement parasitics) gives clk_core 622.4 to 759.5 ps
over 57,232 sinks (mean 692.7), clk_half 654.9 to 721.0 ps and clk_qtr 654.0 to 722.1 ps,
with the partitions' clock pins delayed to 429.7 ps for their 275.2 ps of insertion and
7,888 delay buffers at the clock gates and branches. The setup repair after the tree
started at -664.9 ps on 34,364 endpoints, reached -273.3 ps at about iteration 1,200 and
stayed between -273.3 and -283.7 ps to iteration 2,717, with TNS falling from -11,952,209 to
-5,925,771 ps. The worst endpoints were then the hold entries' word inputs, whose source
select waits for the request's compare over the sixteen entries. We stopped the stage
after 1 h 30 min as not converging, so it wrote no tree database and the own clock check
did not run.

.. image:: top-60.png

The picture (placement) shows the outer banks again in the strips beside the outer
partitions and the capture buffers beside the SRAM rows at the top corners, as in top-57,
with room left between the blocks.
