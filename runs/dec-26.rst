dec-26: the partition rebuilt on a new machine
==============================================

The build folder of dec-25 was gone, so the partition was built again from the checkout
(35396fb, whose partition RTL, constraints and flow are those of dec-25) and signed off::

    make dec-place dec-views NUM_CORES=8
    make -C flow/fdt_dec cts route shift-hold final views LAYOUT_CORES=4
    make -C flow/fdt_dec signoff LAYOUT_CORES=6

The sign-off gives ``SIGNOFF PASS fdt_dec: 28 passed`` with the figures of dec-25: setup
+0.069 ps at SS in func, hold +1.85 ps at FF, IR drop 0.47%, 5,817 um2 of cells, and the
record check finds ``runs/signoff.csv`` unchanged. The views of its tree stage
(``make -C flow/fdt_dec views FDT_VIEW_STAGE=4_cts``) served the top's tree in runs top-60
to top-62.
