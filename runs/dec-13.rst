dec-13: the partition from RTL to GDS with the shift-mode hold ECO, and its sign-off run
========================================================================================

RTL ``ffd0a35`` (the partition's RTL is unchanged since ``ce1c1bf``), flow of ``aac5785``,
six cores through placement and eight after it::

    make -C flow/fdt_dec gds NUM_CORES=6 LAYOUT_CORES=8
    signoff run signoff/fdt_dec.toml -j 6 --out build/signoff/dec-full

The ``gds`` target now runs the shift-mode hold ECO after route, with its detailed route
from the guides alone (run dec-12).

Layout
------

Synthesis to detailed placement took about ten minutes, the tree stage 5 minutes and hold
repair at FF 945 buffers. Detailed route took 41 minutes and ended clean; so did the ECO's::

    [INFO FLW-0918] before repair, fast: worst hold -27.7 ps, 198 endpoints missing, -1153.5 ps in all, by pin SI 23 D 175
    [INFO FLW-0918] after repair, fast: worst hold 0.0 ps, 0 endpoints missing, 0.0 ps in all, by pin
    [INFO FLW-0916] 372 hold buffers, 742 of their nets and 469 nets of 292 abutting cells routed again
    [INFO DRT-0199]   Number of violations = 15833.   (first pass, from the guides)
    [INFO DRT-0199]   Number of violations = 0.

.. image:: dec-13.png

Sign-off
--------

``SIGNOFF FAIL fdt_dec (not signed off): 24 passed; failed: slack, electrical, record``.
DRC, LVS, IR drop (0.60%), equivalence, the bench, gate-level simulation, coverage and the
mutants pass. Functional hold is met at every corner (+0.2 fs at FF, the pending row for it
is now stale) and setup at SS is +50.7 ps::

    fail hold/shift/FF: -4.6e-05 ns (at least 0), u_out.early_records[30]$_DFF_P_/QN to u_out.msg_data[30]$_SDFF_PP0_/D; 1 of 18990 endpoints miss
    fail slew/func/SS: 46 pins over; worst place2630/A 0.3784 ns (at most 0.32), u_out.msg_data[303]$_SDFF_PP0_/SE 0.3784 ns (at most 0.32)
    fail hold_slack_ns: -4.6e-05, recorded as -0.041041 (within 0.0178)

- The shift-mode miss is one path 0.05 fs short at FF. The ECO session read it above its
  2 ps margin; the full route from the guides moved it by 2.05 ps.
- The 46 slew pins are the loads of one scan-enable net of 91 pins, driven by ``place2650``
  (BUFx10). Read on the routed database before the ECO, its pins were already at 331 ps; the
  full route took them to 378 ps.
- The record check holds the figures to ``runs/signoff.csv``, which still had dec-10's.

Own checks on ``6_final.odb`` (``make -k checks-fdt_dec``): clock insertion 240.3 ps mean and
303.2 ps at most for clk_core at SS, skew 62.8 ps (limit 80), crossings met at SS and FF
(clk_core to clk_half hold +47.5 ps at SS, +28.0 ps at FF), SLVT 9.2%, highest layer M6. The
floorplan check fails on utilization: 66.9% against 54%, where placement gave 55.4%. The tree
stage added 941 um2, most of it the 5,831 hold buffers that repair put on the scan inputs at
FF.

Fix
---

The ECO session's hold margin is 3 ps, and it sizes up the driver of each net with a pin over
90% of the slew limit (run dec-14).
