top-30: the trunk rule and hold repair tried on top-29's tree
============================================================

Two runs from top-29's databases (flow of ``758768d``), each in a copy of its work folder on
six cores, to learn what the next tree needs. Neither is taken further.

Trunk rule at global route
--------------------------

With the clock trunk on its double-spacing rule (``FDT_TRUNK_RULE=on``) and no repair::

    make -C flow/fdt_top global-route WORK=<copy> FDT_TRUNK_RULE=on FDT_GRT_REPAIR=0 NUM_CORES=6

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_0_clk_core
    Total         10299929       2761743           26.81%             4 /  0 / 71
    [INFO GRT-0303] Global routing runtime = 00:09:54
    worst slack max -497.1
    worst slack min -347.4

The router took the rule off 12 clock nets and ended with 71 overflow in ten minutes. In
top-20 it took the rule off 411 nets in 29 batches over an hour and had not ended. The rule
can go back on once those 71 gcells are cleared; hold before repair was 92 ps worse than
without the rule, which was not looked into.

Hold repair at FF after global route
------------------------------------

``flow/scripts/hold_repair.tcl`` on top-29's ``5_1_grt.odb`` at FF, as the flow's
``TOP_HOLD_REPAIR=1`` runs it after global route::

    [INFO RSZ-0046] Found 16083 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -182.977 | -312205.000 | ...gen_slot[5].slot[34]$_DFF_P_/SI
         7040 |       0 |    9808 |            0 |    +0.9% | -170.159 | -188775.641 | ...gen_slot[5].slot[52]$_DFF_P_

It was stopped after 7,040 iterations and 9,808 buffers, with the worst hold still -170.2
ps. After top-28's tree the same repair at the tree stage had started from 22,843 endpoints.
The worst endpoints are scan inputs of the packer's registers: the chains were stitched by
location after global placement, before the tree, so a hop can join registers whose clocks
differ by the tree's whole spread at the capture units (a reading of the flow, the hops were
not traced). The partition's flow now chains its scan flops by clock gate and leaf after the
tree (run dec-16), which cut its hold buffers from 5,831 to 2,109; the top's stitching has
not been changed that way yet.
