top-27: bank and rank sent one-hot
==================================

RTL ``f5f0ffb``, die of top-26, flow as in top-26::

    make -C flow/fdt_top synth floorplan place cts WORK=<folder> FDT_DEC_VIEWS=build/fdt_dec/views

=========================================  ==========  ==========
                                           top-26      top-27
=========================================  ==========  ==========
cells synthesized                          165,258     145,537
utilization outside the partitions         48.7%       46.6%
setup WNS, placed (ps)                     -202.7      -238.2
setup TNS, placed (ps)                     -57,602     -5,056
setup WNS after the tree (ps)              -47.8       -34.9
mean insertion, SS, clk_core (ps)          627.4       619.3
clk_half (ps)                              527.4       549.5
clk_qtr (ps)                               532.7       529.4
=========================================  ==========  ==========

With one-hot bank and rank each bank's column choice is a plain AND-OR, and synthesis made
19,721 fewer cells. The total negative slack fell tenfold. The worst placed path moved to the
capture unit of link 1: the record buffer's head to the drop count, where the packer's count
of dropped pairs arrives late (-238.2 ps, -178.8 ps in top-28). ``5c5838e`` registers both
counts before they are added.

The utilization fell to 46.6%, 0.4 points outside the floorplan check's band, so the die
shrinks again in top-28. The divided clocks stay 70 to 90 ps ahead of clk_core, as in top-26.
