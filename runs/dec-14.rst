dec-14: the shift-mode ECO again, with a 3 ps margin and the slew sizing; sign-off recorded
===========================================================================================

The routed database of dec-13 (its copy before the ECO), flow of ``7b70067``, six cores::

    make -C flow/fdt_dec shift-hold final views LAYOUT_CORES=6
    signoff run signoff/fdt_dec.toml -j 6 --record --out build/signoff/dec-full

The ECO session's hold margin went from 2 to 3 ps, and it now sizes up the driver of each
net with a pin over 90% of the slew limit (288 ps) in its own reading::

    [INFO RSZ-0032] Inserted 486 hold buffers.
    [INFO FLW-0923] slew: place2650 sized up from BUFx10_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
    [INFO FLW-0924] 1 drivers of nets over 90% of the slew limit sized up
    [INFO FLW-0918] after repair, fast: worst hold 0.0 ps, 0 endpoints missing, 0.0 ps in all, by pin
    [INFO FLW-0916] 593 hold buffers, 1180 of their nets and 799 nets of 464 abutting cells routed again

A first attempt gave the slew limit to ``set_max_transition`` in nanoseconds, which the
session reads in picoseconds (the kit's unit), and sized up 9,674 drivers; it was stopped
before it wrote a database. Detailed route from the guides took 6 passes to 0 violations
(15,282 after the first).

Sign-off
--------

``SIGNOFF FAIL fdt_dec (not signed off): 24 passed; failed: slack, electrical``, figures
recorded in ``runs/signoff.csv``::

    fail slew/func/SS: 26 pins over; worst place2630/A 0.3267 ns (at most 0.32)
    fail slew/func/FF: 37 pins over; worst place2630/A 0.3396 ns (at most 0.32)
    fail hold/shift/FF: -4e-05 ns (at least 0), u_out.early_records[21]$_DFF_P_/QN to u_out.msg_data[21]$_SDFF_PP0_/D; 1 of 18990 endpoints miss
    fail pending/hold/func/*: nothing fails under the pending row fdt_dec:slack:hold/func/*: remove the row

=========================================  ============  ============
figure (sign-off)                          dec-13        dec-14
=========================================  ============  ============
setup slack, func, SS                      +50.7 ps      +44.5 ps
hold slack, func, FF                       +0.2 fs       +0.3 fs
hold slack, shift, FF                      -0.05 fs      -0.04 fs
pins over the slew limit, SS               46            26
worst slew, SS                             378.4 ps      326.7 ps
utilization (sign-off's figure)            66.9%         67.1%
static IR drop                             0.60%         0.60%
DRC markers                                0             0
=========================================  ============  ============

- Sizing the driver up took 51 ps off the slew, not enough: the net's 91 loads and its wire
  dominate, so it needs splitting.
- The shift-mode miss moved to the neighbouring bit and stayed at zero slack. Its path has a
  hold buffer already (``hold9547``) and is launched behind the early-record clock gate and
  captured through the clock mux's test input. The session reports no endpoint below zero
  after repair at either margin; why the path stops at zero was not found.

Own checks (``make -k checks-fdt_dec``): clock tree and crossings pass at SS and FF, SLVT
passes, and the floorplan check fails on utilization, 67.1% against 54%.

.. image:: dec-14.png
