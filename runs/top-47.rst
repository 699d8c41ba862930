top-47: the top with the order stage and the 36-record buffer, placed and through its tree
==========================================================================================

The first placement of the top with the order stage between a link's directions (line
registers and merge by rank, ``fd3d974``) and the record buffer of 36 entries, on dec-22's
tree-stage views, with the late-register retaps of ``f01fb89`` applied in the tree stage::

    make -C flow/fdt_top flow FDT_DEC_VIEWS=<dec-22>/views_cts NUM_CORES=6
    make -C flow/fdt_top timing check
    make -C flow/fdt_top tree NUM_CORES=6

It was stopped after the tree stage, since the order stage does not meet timing.

==================================  =========================  =========================
figure                              before (top-46, 4813285)   top-47 (fd3d974)
==================================  =========================  =========================
utilization outside the partitions  49.0% (39,337 um2)         57.0% (45,731 um2)
(own check, placement)
setup at SS after placement         not read                   -473.5 ps
setup at SS after the tree stage    +0.0 ps (top-45)           -148.8 ps
clk_core insertion, latest (SS)     555.7 ps                   599.2 ps (limit 595)
clk_half insertion, latest (SS)     543.6 ps                   584.0 ps
==================================  =========================  =========================

The worst path after placement runs from the order stage's word phase register, through five
buffers of its fan-out and about ten levels of the merge, into a member register::

    Startpoint: u_link1.u_tracker.u_order.phase$_DFF_P_
    Endpoint: u_link1.u_tracker.u_order.member_stamp[15]$_DFF_P_
      136.0  136.0 ^ u_link1.u_tracker.u_order.phase$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      ...
      143.8  514.8 ^ _194461_/Y (AND2x2_ASAP7_75t_R)
      ...
     1271.9   data arrival time
     -473.5   slack (VIOLATED)

The tree stage's setup repair took it to -148.8 ps, every worst endpoint still in
``u_order``. The order stage was timed alone without wires at +0.4 ps before this run; with
the top's wires it is far short. Its cells (about 19,800 per link) also raise the top's
utilization by 8 points against the 52% target, which the floorplan check now fails, and the
deeper clk_core tree passes the 595 ps insertion limit. The picture shows the stage as the
black mass along the receive strip and over the outer partitions, away from the bank
columns it feeds.

.. image:: top-47.png
