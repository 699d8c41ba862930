dec-28: the partition built by make signoff
===========================================

The build folder was gone again, so this run builds the partition from the checkout through
``make signoff`` (``scripts/full.sh``, commit ``babd0b6``), whose partition lane runs::

    make -C flow/fdt_dec place cts NUM_CORES=6 LAYOUT_CORES=8
    make -C flow/fdt_dec views FDT_VIEW_STAGE=4_cts VIEWS=build/fdt_dec/views_cts LAYOUT_CORES=1
    make -C flow/fdt_dec route shift-hold final views LAYOUT_CORES=8
    signoff run signoff/fdt_dec.toml -j 4 --out build/signoff/dec-full

The partition's RTL, constraints and flow are those of dec-25 to dec-27. The stages took
625 s to the tree, 74 s for the tree-stage views and 5,465 s from there to GDS and the routed
views, with the top's placement and tree beside them; the sign-off took 1,067 s.

``SIGNOFF PASS fdt_dec: 28 passed`` with dec-25's figures: setup +0.069 ps at SS in func,
hold +1.85 ps at FF, 5,817 um2 of cells, 29,486 placed cells, 233,733 um of wire and
0.47% (3.3 mV) of static drop. The mutant draw gives 96.7% over all modules and 100% in
control, with survivor 27 (a statistics counter's clock gate held open, which by reading
of the RTL changes no output). The tree-stage views served the top's tree in run top-64,
and the routed views its hold step, routes and ECO.
