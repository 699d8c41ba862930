top-63: the top at the current RTL rebuilt on a new machine, through its tree stage
====================================================================================

The build folder of top-62 did not survive the move to a new machine, so this run takes the
top from the checkout (9f1d399's RTL, whose hold entry flags and due count sit in one
register block where c046718 had two; every bench run prints the same lines) through
synthesis, placement and the tree stage, on the partition rebuilt in the same session
(placed views for placement, tree-stage views for the timing and the tree). Die,
floorplan and flow settings are top-62's::

    make dec-place dec-views NUM_CORES=8
    make -C flow/fdt_top flow FDT_DEC_VIEWS=<placed views> NUM_CORES=8
    make -C flow/fdt_dec views FDT_VIEW_STAGE=4_cts VIEWS=<tree-stage views>
    make -C flow/fdt_top check tree FDT_DEC_VIEWS=<tree-stage views> NUM_CORES=8

Synthesis took 618 s (406 s of it in ABC) with the machine shared with the partition's
layout.

==================================  ===================  ===================
figure                              top-62 (c046718)     top-63 (9f1d399)
==================================  ===================  ===================
cells after synthesis               285,754              287,372
area after synthesis (um2)          75,801               76,072
utilization outside the partitions  62.2% (62,460 um2)   62.4% (62,672 um2)
setup at SS after placement         -452.0 ps            -604.9 ps
TNS at SS after placement           -4,836,672 ps        -5,176,097 ps
setup at SS after the tree          -272.2 ps, stopped   -314.7 ps, stopped
==================================  ===================  ===================

The worst path after placement runs from bank 0's queue count, through the issue of the
head, the retry's port claim and the due entries that it frees, to the retry choice
register, with 460 ps of buffers and wire buffers across the bank's spread (the picture
shows link 0's columns pulled into the strips beside the outer partitions)::

    u_link0...gen_bank[0].u_bank.count[1]/QN          98.4
    _268907_/Y (BUFx2, fanout 9)                      429.5
    wire5412/Y (BUFx16f)                              707.4
    wire5172/Y (BUFx16f)                              872.7
    wire4815/Y (BUFx4f)                              1076.9
    _409719_/Y (OR4x1)                               1248.7
    u_link0...gen_bank[0].u_bank.retry_chosen/D      1424.7   -604.9 slack (VIOLATED)

The same RTL family placed at -452.0 ps in top-62 on the same die. The two placements
differ by the synthesis of the merged register block and by the machine; we have not
traced which of the two moved the worst path.

The tree stage built the tree with 9,157 delay buffers at the clock gates and branches. Its
own report at SS (placement parasitics): clk_core 673.6 to 835.3 ps over 57,520 sinks
(mean 735.8), clk_half 709.3 to 786.1 ps, clk_qtr 711.7 to 763.8 ps and pclk 249.4 to
352.6 ps; each partition clock pin at about 492.7 ps for a view insertion of 275.2 ps.
These are top-62's figures within 7 ps, so the tree is as late on this machine.

Its setup repair went from -863.2 ps on 32,486 endpoints to -314.7 ps at about iteration
1,000 and stayed there past iteration 2,400 (TNS -10,480,455 to -5,302,107 ps), ending on
link 1 bank 5's compare register (``u_compare.pair``). The stage's iteration bound of
1,000 (``FDT_SETUP_MAX_ITERATIONS``) did not stop it, as it had not in top-60 and top-62;
the flow's comment now says so. We stopped the stage after 1 h 25 min, so no tree database
was written, and the own clock check, flat timing and global route did not run.
