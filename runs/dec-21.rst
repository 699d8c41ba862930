dec-21: the partition rebuilt beside the top's placement, in 1 h 25 min
=======================================================================

The build folder was gone again, so the partition ran from synthesis to its views with the
flow of ``123fb38`` and the views writer of ``5d96024``, whose LEF covers every routing layer
up to M6 over the die (``flow/scripts/partition_lef.tcl``)::

    make -C flow/fdt_dec gds NUM_CORES=6 LAYOUT_CORES=8
    make -C flow/fdt_dec views FDT_VIEW_STAGE=4_cts VIEWS=build/fdt_dec/views_cts LAYOUT_CORES=1
    signoff run signoff/fdt_dec.toml -j 4 --out build/signoff/dec-21

The stages gave dec-20's figures again: 2,109 hold buffers at the tree stage, 139 on the global
routes and 166 in the shift-mode ECO (251 buffers' nets routed again). Synthesis to views took
1 hour 25 minutes (22:17 to 23:42), detailed route 31 minutes, beside the top's synthesis,
placement and tree on seven threads; dec-20 took 2 hours 39 minutes beside a heavier top
flow. The tree-stage views were written at 22:28, ten minutes after the start, and the top was
placed and its tree built on them (run top-44). Sign-off took 13 minutes on four threads::

    PASS  slack        36 of 36 items passed, 320 s
    PASS  ir           2 of 2 items passed, 488 s
    PASS  drc          3 of 3 items passed, 789 s
    figures: ... setup_slack_ns=0.031358 hold_slack_ns=0.002118 ... power_mw=18.277
    SIGNOFF PASS fdt_dec: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The LEF is the same file at every stage: the floorplan, placement and tree-stage LEFs of this
run, the routed views' LEF and the LEF written from the top's own partition floorplan
(``make -C flow/fdt_top abstract``) compare equal byte for byte with ``cmp``. The routed
view's clock insertion is 259.4 ps at SS (267.4 ps in the tree-stage view) and 15.8 ps
minimum at FF (19.9 ps).
