top-33: a fixed clock trunk tried on top-32's placement, tree stage only
=======================================================================

Where top-32's clock insertion goes, measured on its tree database at SS with propagated
clocks and placement parasitics (clock wires estimated on M5, as the own check does):

==========================================  =====  ===================  ========  ==========
sink class                                  sinks  arrival (ps)         buffers   wire (um)
                                                   min / mean / max     from pin  from pin
==========================================  =====  ===================  ========  ==========
partition clock pins                        4      248 / 258 / 268      6         457 to 480
capture packer, gated                       2048   510 / 571 / 662      15 to 20  340
capture buffer, gated                       5464   547 / 625 / 732      16 to 21  334
FIFO SRAM input registers (clk_half)        1043   581 / 617 / 653      13 to 15  361
tracker banks, gated                        16560  535 / 601 / 707      16 to 21  314
tracker banks, free                         1800   575 / 639 / 688      20        263
receive registers (clk_half)                896    566 / 587 / 600      13 to 14  347
==========================================  =====  ===================  ========  ==========

Half of a top register's insertion is delay put in on purpose. The tree builder balances
the partitions, whose views carry 259.4 ps of their own, against the top's registers on the
same clock net, and so puts twelve BUFx24 delay buffers between the pin and the root of the
register tree (30.6 to 340.6 ps on the latest free bank register). Seven levels of BUFx12
follow (about 290 ps), and a gated branch adds about 35 ps in its ICG and 47 to 80 ps below it.

The prototype (branch ``trunk-prototype``, ``691e7ef``) builds a fixed H trunk of BUFx16f from
the north-centre pin to eight taps on a spine at y = 150 um and a buffer above each partition
clock pin, and hands only the nets below the taps to the tree builder (``set_cts_config
-skip_nets``). The tree builder passes over a net that already drives a buffer of its own
list (CTS-0105), which is why the trunk is BUFx16f and not BUFx24, and the pin's own net must
stay with it, or clk_core is left out. After the tree, delay stages at each partition pin
bring it to the top's mean less the partition's insertion plus 30 ps
(``FDT_PARTITION_OFFSET``). It ran as a short session on four threads: tree, detailed
placement and the repair hook up to the SRAM taps and partition branches, without scan order,
setup or hold repair::

    [INFO FLW-0974] partition pins brought to 296.5 to 301.4 ps with 4 to 5 delay buffers each
    [INFO FLW-0964] clk_half: 4 delay buffers at its divider, 41.3 ps early
    [INFO FLW-0961] 377 of 379 clock gates retapped towards the free registers' mean of 492.6 ps

==========================================  ============  ============
own clock check, SS                         top-32        top-33
==========================================  ============  ============
clk_core insertion, min / max (ps)          464.9 / 731.9 474.5 / 651.4
clk_half / clk_qtr insertion, max (ps)      652.6 / 621.1 583.9 / 589.0
partition registers (ps)                    464.9 to      531.0 to
                                            544.2         596.2
skew across levels, clk_core / clk_half     267.0 / 173.9 121.8 / 62.1
core/half crossing skew (ps)                150.3         138.1
==========================================  ============  ============

The trunk takes 80 ps off the worst insertion and meets the clk_half skew across levels, but
clk_core still misses 595 ps and 100 ps. Seven delay buffers still stand in front of each
tap's register tree, where the builder again weighs the clock gates against the registers.
Setup after this tree was not measured, and the whole tree stage was not run on it.

The next tree should keep the trunk and the partition branches, leave the builder's latency
balancing out below the taps and the gated branches to the gate retap, bring the partitions'
offset down to about 10 ps (u_dec0's latest register is at 596.2 ps), and give the /2 divider
more delay or a later trunk point, since it stays 41 ps early with four buffers.

The picture is of the prototype's tree database. Its cells stand where top-32 placed them, since only the tree changed, and the trunk buffers are too small to show at this scale.

.. image:: top-33.png
