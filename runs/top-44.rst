top-44: the top placed on the partition's tree-stage views, beside the partition's flow
=====================================================================================

The first run of the two levels side by side (``5d96024``). The top was synthesized, placed
and its tree built on the partition's tree-stage views, written ten minutes into run dec-21,
whose LEF is the routed one (``flow/scripts/partition_lef.tcl``)::

    make -C flow/fdt_dec views FDT_VIEW_STAGE=4_cts VIEWS=build/fdt_dec/views_cts LAYOUT_CORES=1
    make -C flow/fdt_top flow FDT_DEC_VIEWS=build/fdt_dec/views_cts NUM_CORES=7
    make -C flow/fdt_top cts FDT_DEC_VIEWS=build/fdt_dec/views_cts NUM_CORES=7
    make -C flow/fdt_top hold-cts global-route FDT_DEC_VIEWS=build/fdt_dec/views NUM_CORES=7   # then again with FDT_HOLD_CELLS= 

Synthesis to placement took 22 minutes (145,538 instances), the tree 36 minutes. Tree attempt
6 set its target at 516.0 ps (late arrival at SS, placement parasitics), put 1,851 delay
buffers at the gates and branches, brought the 393 clk_core groups within -7.3 to +5.3 ps of
it and the partition pins to 272.2 to 274.3 ps for 272.2 ps. Late insertion at SS: clk_core
495.5 to 555.7 ps, clk_half 470.2 to 603.6 ps, clk_qtr 479.0 to 539.4 ps. Setup after the
tree's repair -25.4 ps (flow, SS).

Hold before repair
------------------

Read at FF in func on the tree database (placement parasitics, tree-stage views), 4,045
endpoints miss hold. By the clock branch of the launching and capturing register (a scratch
session, not committed; skew is the capture clock's late arrival less the launch clock's early
arrival):

=============================================  =========  ===========  ==============
launch -> capture                              endpoints  worst (ps)   skew (ps)
=============================================  =========  ===========  ==============
flit and sync ports -> partition inputs        2,077      -94.6        (port)
clk_half free -> clk_core free branches        480        -108.5       37.3 to 111.2
clock gates -> free branches                   246        -119.7       27.4 to 138.4
clock gates -> gates of the same tap           644        -27.5        24.3 to 46.6
clock gates -> gates of another tap            294        -32.1        11.8 to 43.6
clk_qtr gates -> clk_qtr gates                 207        -13.3        28.4 to 40.8
divider node (root) -> registers               23         -210.3       48.9 to 377.9
other pairs                                    74         -108.5       -907.6 to 154.7
=============================================  =========  ===========  ==============

Half of the misses are the flit inputs, through the partition's view. With the tree-stage
view the hold step found 4,844 endpoints (TNS -114.1 ns), inserted 13,477 buffers and stopped
in detailed placement on two input buffers at the south edge beside the flit ports
(DPL-0036). With the routed view, whose flit input paths carry the partition's own hold
buffers, it found 4,560 (TNS -65.7 ns) and took 9,052 buffers, placed, +0.3 ps at FF. The top's
hold repair must therefore run on the routed partition's views, which the side-by-side flow
has by then (the partition is routed in 1 h 25 min, the top's tree ends after about 1 h).

The largest skews at FF are between branches that the tree balances only by the mean late
arrival of their groups at SS: clk_half's free registers against clk_core's free branches
(37.3 to 111.2 ps) and clock gates against free branches (27.4 to 138.4 ps). Within one tap,
registers under different gates still differ by 24.3 to 46.6 ps on the misses. Which share of
each skew is the corner (buffer chains against gate subtrees and wire) and which the spread
inside the groups was not separated.

Global route
------------

``top_global_route.tcl`` on seven threads, 27 minutes including pin access, beside top-45:
no overflow, 1,971,664 um. Setup at SS -322.8 ps on the first read, +2.1 ps after its repair
(755 buffers for slew and capacitance, 967 cells resized), hold read at SS -134.8 ps. The
hold step on the routes found 1,274 endpoints and took 1,747 buffers (+0.6 ps), the scan
shift step 6 endpoints and 9 buffers. This run was not routed further: top-45, on the same
tree with the kit's hold buffers, went on to detailed route.

The picture is of this run's database after the hold and shift steps on the global routes.

.. image:: top-44.png
