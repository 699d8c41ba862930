top-49: the order stage with bound copies and 16-bit compares, through the tree stage
=====================================================================================

The top at 966a758: the order stage's bound compares read copies of lanes 0 and 3's low
stamp bits registered beside the stage, compare 16 bits and select their result by phase
(run top-48). It was placed and taken through its tree stage on dec-22's tree-stage views,
and its hold step and global route on dec-23's routed views::

    make -C flow/fdt_top flow FDT_DEC_VIEWS=<dec-22>/views_cts NUM_CORES=8
    make -C flow/fdt_top timing check
    make -C flow/fdt_top tree FDT_DEC_VIEWS=<dec-22>/views_cts NUM_CORES=8
    make -C flow/fdt_top hold-cts global-route FDT_DEC_VIEWS=<dec-23>/views NUM_CORES=8

==================================  ===================  ===================
figure                              top-47 (fd3d974)     top-49 (966a758)
==================================  ===================  ===================
cells after synthesis               196,298              185,963
setup at SS after placement         -473.5 ps            -273.6 ps
TNS at SS after placement           not read             -369,873 ps
setup at SS after the tree stage    -148.8 ps            -81.4 ps
endpoints missing after the tree    not read             5,190
clk_core insertion, latest (SS)     599.2 ps             610.4 ps (limit 595)
clk_half insertion, latest (SS)     584.0 ps             697.8 ps (limit 714)
utilization outside the partitions  57.0%                56.6% (target 52%)
==================================  ===================  ===================

After placement the worst path is inside a bank column (queue head pointer, -273.6 ps), with
the order stage's loop close behind (-267.0 ps from a line register through the compares
and the taken-count select back into the line). After the tree stage's repair the worst
endpoints are the order stage's line registers::

    final |  4 |  4387 |  76 |  1 |  54 | +0.0% | -79.528 | -118252.9 | -89644.5 | 5190 | u_link1.u_tracker.u_order.line[289]$_DFF_P_/D
    worst slack max -81.4

The picture shows why the loop stays long. Each link's order stage (green) lies in two
clusters at the die's outer ends, one beside each of its partitions' message pins, and
away from the group stage under the bank row. Link 0's downstream receive registers sit
west of ``u_dec0``, its upstream ones above ``u_dec1``, and the line registers of the two
directions were drawn towards them. Runs top-50 and top-51 tried to hold the stage
together in placement and failed.

Flat timing across the hierarchy on the tree database with dec-23's routed partition
(``make checks-flat``, placement parasitics at the top, before the top's hold step) misses
hold on the message lanes by 77.9 ps at FF and 17.1 ps at SS in func, from ``u_dec3``'s lane
3 into ``u_link1.up_stamp_q[124]``. The tree left 35 registers more than 40 ps late with no
nearer leaf within 20 um (FLW-1107), among them link 1's upstream receive registers at about
620 ps, so the partition's 50 ps of hold do not cover them. Inside the top the same sessions
read setup -81.4 ps (clk_half to clk_core into the order stage) and -78.7 ps (bank column)
at SS, and hold before the hold step down to -112.5 ps.

The hold step and global route ran on dec-23's routed views (the same LEF as the built
top). Global route left 888 overflow, 864 of it on M6, and 2.70 m of wire. On the global
routes setup at SS read -519.9 ps before repair and -115.5 ps on 7,489 endpoints after it,
the worst in the order stage's ring counts. The hold repair on the global routes then put in
1,513 buffers, and its legality check stopped the stage on one overlap in the register block::

    [INFO GRT-0018] Total wirelength: 2704755 um
    Total         10165723       3878381           38.15%            11 /  5 / 888
    worst slack max -519.9
        final |  10 | 2900 | 212 |  0 | 127 | +0.0% | -115.472 | -130747.3 | -171328.8 | 7489 | u_link1.u_tracker.u_order.ring_count[1]$_SDFF_PP0_/D
    [INFO RSZ-0032] Inserted 1513 hold buffers.
    [WARNING DPL-0005] Overlap check failed (1).
     u_regs.status_req$_SDFFE_PP0P_ (SDFHx1_ASAP7_75t_L) overlaps u_regs.status_addr[6]$_SDFFE_PP0P_ (SDFHx4_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

The overlap was not traced. Flat timing on the global routes (after their setup repair,
estimated parasitics) misses hold on the same message path by 87.8 ps at FF and 27.2 ps at SS
in func and by 69.7 ps at FF in shift. The own clock check on the tree database reads the
causes: clk_half across levels 122.3 / 129.5 ps (SS / FF) and the core/half crossing 129.0 /
121.9 ps against 100 ps, and clk_core's insertion 627.7 ps against 595 ps with the partitions'
registers counted. The top was not taken to detailed route, since setup is far
from met.

.. image:: top-49.png
