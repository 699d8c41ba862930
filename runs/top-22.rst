top-22: a lower placement density for the tracker's wiring, rejected at global route
=====================================================================================

RTL ``ffd0a35``, flow of ``5e32163``, top-20's synthesis and floorplan. The overflow of top-20
sits in narrow bands under the middle three banks of each link (map of top-20). A probe of
top-20's placement and global routes found that these bands are not dense in cells: the
45 x 125 um strip under link 0's banks 3 to 5 holds 34% of its area in cells, against 44% in
the strip west of it, and most of its area is unnamed logic around ``u_issue``'s slots. Yet
4,459 nets cross the vertical line at x = 172 um between the partitions and the banks, with a
mean span of 46 um, against 2,048 at x = 60 um beside the capture FIFOs. The conflict buffer
and its switch are bound by wires, not by cells, and the placer's routability mode had not
spread them: it kept the target density of 0.62, reached a weighted congestion of 1.28 at
best against its target, and reverted to that snapshot.

Two placements were made from top-20's floorplan on four cores each, and judged against
top-20's placement by ``make -C flow/fdt_top congestion`` (five extra iterations, clock nets
left out) and by ``flow/scripts/top_timing.tcl`` at SS:

    make -C flow/fdt_top place WORK=<folder> FDT_DEC_VIEWS=<floorplan abstract> NUM_CORES=4 PLACE_DENSITY=0.54
    make -C flow/fdt_top place ... PLACE_DENSITY=0.54 GLOBAL_PLACEMENT_ARGS=-routability_use_grt

=========================================  ==========  ==============  ===================
placed, congestion target                  top-20      density 0.54    0.54 with grt model
=========================================  ==========  ==============  ===================
overflow                                   30,392      16,225          61,150
overflow on M2 / M4 / M6                   7,441 /     3,241 /         17,692 /
                                           16,408 /    7,580 /         24,922 /
                                           5,408       3,389           13,089
wire length (um)                           3,530,236   4,189,550       n/a
setup, ideal clocks (ps)                   -479.0      -601.9          not timed
TNS (ns)                                   -993.7      -1,525.6        not timed
=========================================  ==========  ==============  ===================

The router's own congestion model in the placer made the overflow twice as large, so that
variant stopped there. The placement at 0.54 halved the overflow, but its wire length grew
by 19%: the placer spread every group, not only the switch. It was taken on through the tree
(six cores) and global route (eight cores) to see whether the shorter detours would make up
for the longer wires::

    [INFO FLW-0957] mean slow-corner insertion 644.9 ps on clk_core
    worst slack max -361.9                       (after the tree stage's setup repair)
    Total         11874422       6765736           56.98%            20 / 11 / 24154
    [INFO GRT-0018] Total wirelength: 4478825 um
    worst slack max -1009.1
    worst slack min -458.5

=============================================  ==========  ==============
after global route                             top-20      density 0.54
=============================================  ==========  ==============
overflow                                       38,884      24,154
wire length (um)                               3,774,235   4,478,825
setup after the tree's repair (ps)             -130.0      -361.9
setup with global routes (ps)                  -534.2      -1,009.1
hold with global routes (ps)                   -630.7      -458.5
=============================================  ==========  ==============

The overflow fell by 38%, but setup with the global routes doubled its miss. The density
stays at 0.62. Spreading has to reach the conflict buffer and its switch alone, which their
flattened names don't allow by pattern. The session's script was edited while this global
route ran: it read on into the new text after writing ``5_1_grt.odb`` and stopped with
STA-0161, after the figures above were written.

.. image:: top-22-congestion.png

The map is the placement at 0.54 (congestion target); the bands under the middle banks are
thinner, and the bank columns themselves still overflow.
