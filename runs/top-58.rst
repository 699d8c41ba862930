top-58: the current RTL on a larger die
=======================================

Top-57 left the top's cells at 77.6% of the core outside the partitions, and its tree stage
found no room for 17 cells. This run tried a die of 529.2 x 264.6 um (17% more area) on
top-57's synthesis, with the floorplan's settings changed in ``flow/fdt_top/config.mk``
alone, on branch die58 (commit e0659b4, not in the main line)::

    export DIE_AREA = 0 0 529.2 264.6
    export CORE_AREA = 1.08 1.08 528.12 263.52

    make -C flow/fdt_top floorplan FDT_DEC_VIEWS=<top-54's views_cts> NUM_CORES=7
    make -C flow/fdt_top place FDT_DEC_VIEWS=<top-54's views_cts> NUM_CORES=7

Placement stopped in its detailed placement on two overlaps in the register block, the same
check that stopped top-49's hold repair (DPL-0033)::

    [WARNING DPL-0005] Overlap check failed (2).
     u_regs.apb_pslverr$_SDFF_PP0_ (SDFHx1_ASAP7_75t_L) overlaps u_regs.apb_pready$_SDFF_PP0_ (SDFHx4_ASAP7_75t_R)
     u_regs.thresh1_q\[15\]$_DFF_P_ (SDFHx1_ASAP7_75t_L) overlaps u_regs.thresh1_q\[14\]$_DFF_P_ (SDFHx4_ASAP7_75t_R)
    [ERROR DPL-0033] detailed placement checks failed.

Both pairs are a register sized up to SDFHx4 beside one of x1 in the register block. The
floorplan fixes the register block's cells in the centre zone four sites apart, and the
placement's repair sized the two flip-flops up in place, over their fixed neighbours (an
SDFHx4 is six sites wider than an SDFHx1). Marking the fixed cells dont_touch (64336ad, on
this branch 2d48652) stopped the next attempt, top-59, in global placement, where the scan
stitch may not connect a dont_touch instance's pins::

    [ERROR ODB-0369] Attempt to connect iterm of dont_touch instance u_qtr_div.count\[0\]$_SDFF_PP0_

so that change was taken back. Room beside each fixed cell for its largest size, or a size
fixed after the scan stitch, is still to be made. No figure of these runs is used
elsewhere.
