dec-01: first synthesis of fdt_dec
==================================

The partition RTL of commit ``e3e7051`` was synthesized with the flow of ``137cc4b``
(Yosys with the slang front end, WC libraries, LVT, RVT and SLVT, no adder map, ``-noabc``
and the speed ABC script, DFFHQx4 and DFFLQx4 barred) at ``LANE_QUEUE_DEPTH`` 4::

    make -C flow/fdt_dec synth FDT_COMMIT=e3e7051

From ``synth_stat.txt``::

    20033  3357.22 cells
     7198  2.1E+03 DFFHQNx1_ASAP7_75t_L
       47   12.335 ICGx1_ASAP7_75t_R
        2    0.758 DFFASRHQNx1_ASAP7_75t_L
    Chip area for module '\fdt_dec': 3357.219960
      of which used for sequential elements: 2099.694960 (62.54%)

Of the 20,033 cells, 14.1% are SLVT, 38.0% LVT and 47.9% RVT. Flops are 62% of the area,
and 2,767 of the cells are the inverters behind the QN-only flops.

The next RTL commit, ``b4c3ebb``, merges slot packing into the lane write. We synthesized
it at two queue depths to give the size per depth step:

=====  =====================  ======  ==========
depth  commit                 cells   area (um2)
=====  =====================  ======  ==========
4      ``e3e7051``            20,033  3,357
4      ``b4c3ebb``            19,331  3,169
8      ``b4c3ebb``            24,081  4,254
=====  =====================  ======  ==========

Each step of ``LANE_QUEUE_DEPTH`` adds about 1,190 cells and 270 um2, so the planned
27,000 cells would need a depth of about 10, outside the accepted 2 to 8. Depth 8 gives
about 24,100 cells. Nothing beyond synthesis was run on ``e3e7051``.
