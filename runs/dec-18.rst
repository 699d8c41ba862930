dec-18: the partition rebuilt from the checkout on eight cores and signed off again
===================================================================================

The build folder was empty, so the partition ran from synthesis to its views with the flow
of ``f7bd6b2`` (dec-17's flow, the scan order script moved to ``flow/scripts``), all stages
on eight cores where dec-17 ran its layout on four::

    make -C flow/fdt_dec gds NUM_CORES=8 LAYOUT_CORES=8
    signoff run signoff/fdt_dec.toml -j 6 --out build/signoff/dec-18

The tree stage gave dec-17's figures again::

    [INFO FLW-0914] mean slow-corner insertion 259.6 ps on clk_core, 247.2 ps on clk_half
    [INFO FLW-0931] scan order after, chains 0 to 3: 9469 flops, 60 gate and 908 leaf changes, 40282 um between neighbours
    [INFO RSZ-0032] Inserted 2109 hold buffers.

Hold repair after global route added 139 buffers (144 in dec-17) and the shift-mode ECO 166
(251). Detailed route took 58 minutes on eight cores and ended with no marker; the ECO's
route from the guides also ended clean.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fdt_dec: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The figures match the recorded ones (cell area 5,689.2 um2, wire length 238,900 um, setup
+31.4 ps, hold +2.1 ps), so the thread count changed nothing that the record holds. Its
views in ``build/fdt_dec/views`` are those the top's tree stage of run top-31 reads.

.. image:: dec-18.png
