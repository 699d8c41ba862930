dec-27: the partition rebuilt on a new machine again
====================================================

The build folder was gone once more, so the partition was built from the checkout (the
partition's RTL, constraints and flow are those of dec-25 and dec-26) and signed off::

    make dec-place dec-views NUM_CORES=8
    make -C flow/fdt_dec cts route shift-hold final views LAYOUT_CORES=6
    make -C flow/fdt_dec signoff LAYOUT_CORES=4

The sign-off gives ``SIGNOFF PASS fdt_dec: 28 passed`` with dec-25's figures: setup +0.069
ps at SS in func, hold +1.85 ps at FF, IR drop 0.47% (3.3 mV), 5,817 um2 of cells and
233,730 um of wire, and the record check finds ``runs/signoff.csv`` unchanged. Its mutant
draw passes its bars with survivors 21 and 27 (all) and 105 (control): ``enable_q`` and
``~in_valid`` held at 1 in the ingress's closure of an open flit after idle cycles
(``fdt_dec_ingress.sv`` line 92), and one statistics counter's clock gate enable held at 1
(``fdt_dec_stats.sv`` line 63). The placed views served top-63's placement and the views of its tree
stage (``make -C flow/fdt_dec views FDT_VIEW_STAGE=4_cts``) its tree.
