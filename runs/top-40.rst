top-40: sign-off of top-34's routed top, and a timing ECO on it
==============================================================

Top-34's database routed clean (0 violations, run top-34), and the flow's final step wrote its
GDS. Sign-off ran the layout and timing groups on it at ``1e29a48``::

    signoff run signoff/fdt_top.toml --only layout,timing --out build/signoff/top-40

::

    SIGNOFF FAIL fdt_top (not signed off): 7 passed; failed: macros, routing; open: ir, slack, clocks, electrical, constrained; not applicable: antenna
    figures: die_area_um2=1.1968e+05 cell_area_um2=25982 wire_length_um=1.6464e+06 power_mw=318.99 setup_slack_ns=-0.1109 hold_slack_ns=-0.023965

============  ==========================================================================
check         result
============  ==========================================================================
placement     pass
grid          pass
parasitics    pass
corners       pass
power         pass, 319.0 mW
exceptions    pass
sdc           pass
routing       every item passes; fails only because its pending row no longer fails
macros        every item passes, the partition's LEF included; fails on the stale row
slack         setup -110.9 ps at SS in func (418 endpoints); hold -14.5 ps at FF in func
              (192), -24.0 ps at FF in shift (193), -3.4 ps at TT (1)
electrical    570 pins over the slew limit at SS (0.421 ns), 2 over capacitance
clocks        17 of 19 items pass; clock slew at TT 175.1 ps on 78 pins (limit 60 ps)
constrained   the 880 ``msg_*`` receive inputs (tool row)
ir            not judged: the feed point table was written for the earlier, taller die
============  ==========================================================================

The routing and macros rows are taken off ``signoff/pending``. The feed point table is
written again from the current floorplan (``make -C flow/fdt_top power-sources``).

A run of the power and IR groups alone with the new table (``--only power,ir``) was started on
the same database. The power group passed; the build folder and the IR result were lost with
the machine before the IR figures were read, so IR drop of the banked top is still not judged.

Timing ECO
----------

``make -C flow/fdt_top eco`` (``flow/scripts/top_eco.tcl``) extracts the routed database and
repairs it in one-corner sessions. A first session with both corners read 579 hold endpoints
at SS down to -73.7 ps, where sign-off met hold at SS, so it was stopped and the repair split
by corner. With one corner each, the sessions read what sign-off read (419 setup endpoints,
-110.9 ps) and met every figure in their own timing:

==========================  ========================  ============================
session                     before                    after
==========================  ========================  ============================
SS, slew and setup          -110.9 ps, 419 endpoints  met (378 buffers for slew and
                                                      capacitance, 128 cells resized,
                                                      101 of them by threshold voltage)
FF, hold in flow mode       -7.0 ps, 218 endpoints    met (298 buffers)
FF, hold in shift           -24.0 ps, 1 endpoint      met (3 buffers)
==========================  ========================  ============================

The ECO route, which keeps every wire but those of the changed cells' nets and of small nets
of the cells abutting them, stopped in each of its four attempts on a pin without an access
point (DRT-1231): three scan enable pins and one data pin next to a new buffer, each on a net
that kept its wire. Each attempt cost about 40 minutes of pin access. The ECO now frees every
signal net of the abutting cells, not only those of up to 16 pins; that version has not run.
The ECO's figures are therefore not on a routed database.

The picture is of the final database of top-34 (fill cells shown as flow buffers).

.. image:: top-40.png
