dec-12: hold ECO of dec-11 routed from the guides alone, to GDS; sign-off cut short
=====================================================================================

The ECO database of dec-11 (RTL ``ce1c1bf``, 429 hold buffers on the routed database of
dec-08) was routed again with the detailed route session of ``82feb5a``, which destroys every
signal wire and keeps the global route guides (``FDT_ECO_UNROUTE=all``), on five cores::

    make -C flow/fdt_dec shift-hold final views LAYOUT_CORES=5

Route
-----

Every earlier ECO route (dec-09, two attempts in dec-11) had kept the wires of the untouched
nets and stopped with DRT-1231 in its third pass. From the guides alone the router made a
full route and cleared its markers:

=======  =====================  ==========
pass     violations after it    duration
=======  =====================  ==========
0        14,812                 26 min
1        1,994                  n/a
last     0                      n/a
=======  =====================  ==========

Fill, the final report, GDS and the timing views followed in the same command.

Sign-off
--------

``signoff run signoff/fdt_dec.toml -D work=<dec-12 folder> -j 5`` was started on the result
and was ended with every other run when the machine stopped, before it reported. The
build folder was lost with the machine, so no figure of the routed ECO database was read:
hold after the ECO, setup, DRC and LVS of dec-12 are not known.

What it decided
---------------

Routing the ECO database from the guides alone finishes where keeping the old wires did not,
so the partition's ``gds`` target now runs the shift-mode hold ECO (``shift-hold``) after
route, and every later partition layout is made that way.
