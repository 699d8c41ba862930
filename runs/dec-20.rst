dec-20: the partition rebuilt from the checkout on a new machine, with the same record
=======================================================================================

The build folder and every earlier database were gone, so the partition ran from synthesis to
its views with the flow of ``1963d0e``, beside the top's synthesis and placement (run top-41)::

    make -C flow/fdt_dec gds NUM_CORES=6 LAYOUT_CORES=8
    signoff run signoff/fdt_dec.toml -j 8 --out build/signoff/dec-20

The stages gave the figures of dec-18 and dec-19: 2,109 hold buffers at the tree stage (177.5
ps mean fast-corner insertion on clk_core), 139 after global route and 166 in the shift-mode
ECO. Synthesis to views took 2 hours 39 minutes (15:42 to 18:21), of which detailed route 51
minutes and the ECO's route from the guides 68 minutes, with the top's flow on the other
cores. Sign-off took 17 minutes on eight threads.

::

    PASS  slack        36 of 36 items passed, 202 s
    PASS  drc          3 of 3 items passed, 851 s
    PASS  lvs          7 of 7 items passed, 205 s
    PASS  ir           2 of 2 items passed, 925 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... setup_slack_ns=0.031358 hold_slack_ns=0.002118 ... power_mw=18.277
    SIGNOFF PASS fdt_dec: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup +31.4 ps at SS and hold +2.1 ps are dec-17's figures to the tenth of a picosecond. The
own fault tests (``tests/faults/own_checks.sh``) ran on this run's placed, tree and final
databases and on top-41's placement: 19 passed, 0 failed, among them the two new tests of
registers that no clock reaches.

The routed views' LEF is not the floorplan abstract's: its obstructions start 0.427 um inside
the west and east edges (pin access wires), where the abstract's start at 1.08 um. The top is
therefore placed on these views (run top-42), not on the abstract.
