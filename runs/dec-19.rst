dec-19: the partition rebuilt from the checkout again, with the same record
===========================================================================

The build folder was empty again, so the partition ran from synthesis to its views with the
flow of ``cbe05eb`` on eight cores, as in dec-18::

    make -C flow/fdt_dec gds NUM_CORES=8 LAYOUT_CORES=8
    signoff run signoff/fdt_dec.toml -j 3 --out build/signoff/dec-19

The stages gave dec-18's figures: 259.6 ps mean insertion on clk_core at the tree stage,
2,109 hold buffers there, 139 after global route and 166 in the shift-mode ECO. Synthesis to
views took 2 hours 36 minutes, of which detailed route 55 minutes and the ECO's route from
the guides about an hour.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fdt_dec: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The views in ``build/fdt_dec/views`` are those the top reads from run top-32 on. The
top's placement read the LEF and Liberty written from this run's routed database before its
ECO (``5_route.odb``), and its tree stage started only after that LEF was found to be the
same byte for byte as the final one.
