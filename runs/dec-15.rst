dec-15: the ECO splits the long scan-enable nets
================================================

The routed database of dec-13 before its ECO (as in dec-14), with the ECO session of this
commit, six cores, in a copy of the partition's work folder::

    WORK_HOME=<copy> make -C flow/fdt_dec shift-hold final views LAYOUT_CORES=6 VIEWS=<copy>/views
    signoff run signoff/fdt_dec.toml -D work=<copy> -j 8 --out <folder>

Sizing the scan-enable driver up took only 51 ps off its slew in dec-14, so the session now
also splits every net of more than 32 loads with a pin over 75% of the slew limit in its own
reading (240 ps), moving the loads east of the median x to a new BUFx16f at their centroid::

    [INFO FLW-0923] slew: place2650 sized up from BUFx10_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
    [INFO FLW-0925] slew: net2649 split, 45 of its loads moved to a buffer of their own
    [INFO FLW-0925] slew: slew_split_0_net10066 split, 23 of its loads moved to a buffer of their own
    [INFO FLW-0925] slew: net2298 split, 18 of its loads moved to a buffer of their own
    [INFO FLW-0925] slew: net2475 split, 27 of its loads moved to a buffer of their own
    [INFO FLW-0925] slew: net2508 split, 28 of its loads moved to a buffer of their own
    [INFO FLW-0916] 598 hold buffers, 1189 of their nets and 809 nets of 468 abutting cells routed again

The second line is a weakness of the session: it works from the report read before any
split, so the net it had just made, whose pins were listed under the old net, was split
again. Detailed route from the guides ended clean after seven passes (15,327 markers after
the first).

Sign-off
--------

The first run (pending rows of dec-14 still in place)::

    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row fdt_dec:electrical:slew/*: remove the row
    FAIL  slack        36 of 37 items passed
            fail pending/hold/shift/*: nothing fails under the pending row fdt_dec:slack:hold/shift/*: remove the row
    SIGNOFF FAIL fdt_dec (not signed off): 25 passed; failed: slack, electrical

Slew and scan-shift hold are met; the only failures were the two stale pending rows, which
were removed. The shift-mode path that came out at zero slack in dec-13 and dec-14 is
positive after this route; its cause was not found, so it may come back after another route.

The run after that, with the rows removed and ``--record`` (figures into
``runs/signoff.csv``)::

    SIGNOFF PASS fdt_dec: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Own floorplan check: utilization 67.1%, against 54% (still failing).

.. image:: dec-15.png
