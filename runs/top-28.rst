top-28: the die of 489.2 x 244.6 um, taken to global route
=========================================================

RTL ``f5f0ffb`` (top-27's synthesis, 145,537 cells), the die of ``4174147``, the tree stage of
``71b71ce`` (gates retapped before the dividers), global route with setup and slew repair on
its routes. Floorplan and placement on four cores, the rest on six::

    make -C flow/fdt_top floorplan place cts global-route WORK=<folder> FDT_DEC_VIEWS=build/fdt_dec/views

=========================================  ==========  ==========
                                           top-27      top-28
=========================================  ==========  ==========
utilization outside the partitions         46.6%       49.0%
floorplan check                            fails       passes
overflow, congestion probe                 n/a         2,123
setup WNS, placed (ps)                     -238.2      -178.8
setup WNS after the tree (ps)              -34.9       -30.4
mean insertion, SS, clk_core (ps)          619.3       614.0
clk_half / clk_qtr (ps)                    549.5 /     551.5 /
                                           529.4       599.0
=========================================  ==========  ==========

Global route took 2 minutes and left 597 overflow, 590 of it on M6 in thin lines across the
partitions (map). The first full pass left 38,884 and took 35 minutes (run top-20)::

    Total         10299920       2688230           26.10%             5 /  1 / 597
    [INFO GRT-0018] Total wirelength: 1874738 um
    worst slack max -524.9
    worst slack min -252.2
    [INFO RSZ-0034] Found 337 slew violations.
    [INFO RSZ-0038] Inserted 593 buffers in 320 nets.
    worst slack max -38.0
    worst slack min -251.0

With global route parasitics setup started at -524.9 ps, from 337 slew violations on long
nets. Slew repair and setup repair on the routes brought it to -38.0 ps. Hold is -251.0 ps at
SS, with no hold repair at the top. The incremental routes of the repair do not report their
overflow (a weakness of ``top_global_route.tcl`` noted before).

.. image:: top-28-congestion.png

Clock tree
----------

The own clock check on the tree (placement parasitics, SS) fails: clk_core's sinks at the top
span 560.2 to 914.3 ps, clk_half reaches 744.9 ps and clk_qtr 759.5 ps, skew across levels is
400.7 ps on clk_core and the core/half crossing 258.5 ps. Each partition's skew is 62.1 ps.
Two causes were read from the paths:

- The FIFO of link 1 takes its write data from falling-edge registers on a clk_half leaf
  whose buffer took 174.7 ps, so those registers were clocked 745 ps after the pin and their
  hold from the packer (on clk_core at 511 ps) missed by 184.5 ps. The leaf also drove the
  SRAM's clock buffer: the tree stage joins that buffer to the leaf net and then moves it to a
  trunk net, but here no trunk net was closer to its target (``FLW-0912``), so it stayed.
- The /2 divider register found no trunk net within 57.1 ps of its target, and clk_half's
  mean came 62.5 ps ahead of clk_core's.

``758768d`` moves every SRAM buffer off its leaf and makes up the divider's lag with delay
buffers in front of its clock pin (run top-29).

A hold repair at FF on this tree (``TOP_HOLD_REPAIR=1``, in a copy of the work folder) found
22,843 failing endpoints and was stopped after 7,400 iterations, with 11,584 buffers inserted
and the worst hold still -276.5 ps, on a packer register feeding the FIFO. Hold repair has to
wait for the tree.

.. image:: top-28.png
