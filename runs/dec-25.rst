dec-25: the partition routed clean with room for the flit inputs' hold buffers
==============================================================================

The partition on dec-24's RTL and budgets (message outputs' maximum delay 1,120 ps), with
three flow changes. It was built from synthesis at ``8fd0b8c``, signed off, and its ECO stage
was run again at ``1f3f8d5`` after the first sign-off run missed only the clock slew::

    make -C flow/fdt_dec clean
    make -C flow/fdt_dec gds NUM_CORES=7 LAYOUT_CORES=7
    signoff run signoff/fdt_dec.toml -D work=build/fdt_dec -j 4 --record --out build/signoff/dec-25
    make -C flow/fdt_dec shift-hold final views LAYOUT_CORES=7
    signoff run signoff/fdt_dec.toml -D work=build/fdt_dec -j 4 --record --out build/signoff/dec-25

Cause
-----

Run dec-24's router reports (one every fifth iteration) place its last 9 markers in one spot
near the south-west corner, x 12.2 to 17.6 um and y 5.4 to 7.5 um: M3 spacing between four
signal nets and the supply stacks from M2 to M5 under the M5 strap pair at x = 12.1 to
12.4 um, which put an M3 pad on every rail, an end-of-line conflict on M2 between the scan
nets of ``u_ingress.in_data[45]`` and ``[46]``, and one V3 cut on a clock leaf. We read the
placement of dec-24's ``5_1_grt.odb`` there. The 9 x 5.2 um window around the markers was
98% filled, with 196 BUFx2 hold buffers, 87 scan flops (84 of them the ingress's) and 29
port buffers.

The hold buffers come from the flit inputs. Their minimum input delay of 0 counts from the
registers' mean clock arrival, and the input registers at the south edge are clocked after
that mean, so hold repair on the tree put 3,240 BUFx2 on 1,263 endpoints, 2,560 of them
within 11 um of the south edge. That strip went from about 67% after placement to about 100%.
Run dec-23 had the same strip and routed clean, so the strip was on the edge of what the
router can finish, and in dec-24 it stopped at one spot.

Fix
---

- Global placement keeps the 40 rows (10.8 um) along the south edge to 70% of their sites
  with a partial placement blockage (``flow/fdt_dec/south_strip.tcl``). Detailed placement
  takes a partial blockage for a full one (on dec-24's global placement it moved cells up to
  26.5 um and failed its placement check), so the hook after global placement removes it.
  The strip is placed at about 45 to 50%.
- Hold repair on the tree and on the global routes may use the kit's hold buffers, as the
  top's does (``FDT_HOLD_CELLS``). It chose HB4xp67 alone: 1,378 cells on 1,218 endpoints
  against 2,925 BUFx2 on the same placement, both ending at +2.0 ps.
- The first sign-off run passed every check but the clock slew at TT: 197.6 ps and 144.8 ps
  against 60 ps on two lane queue registers (``u_lane1.g_entry[0].entry_q[50]`` and
  ``u_lane0.g_entry[0].entry_q[24]``), 23 and 18.5 um from their leaf buffers on 6.7 and
  4.9 kohm of leaf wire. Every other clock pin stayed under 47 ps. The routed ECO now moves
  a register clock pin over 60 ps onto the leaf of the same clock gate whose buffer is
  nearest, ahead of its hold repair, and it moved these two.

The first detailed route and the ECO's route from the guides ended with no violation::

    first route     14,254  1,995  1,444  51  2  0          34 min on 7 threads
    ECO route       14,400  1,990  1,403  54  4  4  0       33 min on 7 threads
    [INFO FLW-0926] clock: u_lane1.g_entry\[0\].entry_q\[50\]$_DFF_P_ at 199.1 ps moved from
                    clknet_4_6__leaf_u_lane1.g_entry\[0\].u_entry_gate.gclk to clknet_4_2__leaf_...
    [INFO FLW-0927] 2 register clock pins over 60 ps of slew moved to a nearer leaf

.. image:: dec-25.png

Sign-off
--------

The second run passed, and its ``--record`` wrote the figures to ``runs/signoff.csv``. The
first run's record changes were reverted, since that run failed::

    PASS  slack        36 of 36 items passed, 212 s
    PASS  clocks       13 of 13 items passed, 542 s
    PASS  drc          3 of 3 items passed, 689 s
    PASS  mutants      2 of 2 items passed, 714 s
    figures: ... cell_area_um2=5817.1 wire_length_um=2.3373e+05 power_mw=18.213 ...
             setup_slack_ns=6.9e-05 hold_slack_ns=0.001854
    SIGNOFF PASS fdt_dec: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The worst setup path at SS now ends at the moved register: ``u_header.g_slot[1].data_q[50]``
to ``u_lane1.g_entry[0].entry_q[50]`` meets setup by 0.07 ps. Its slow leaf had clocked it
late, and the ECO session times scan shift alone, so it does not see what the move takes off
this path. In the first run the worst setup path was +12.3 ps elsewhere in the lane writes.

=============================================  ===============  ===============  ===============
figure (sign-off unless named)                 dec-22           dec-24           dec-25
=============================================  ===============  ===============  ===============
hold step on the tree: endpoints, cells        n/a              1,263, 3,240     1,218, 1,378
cells of that step below y = 12 um             n/a              2,560            983
hold step on the global routes                 n/a              872, 1,703       401, 510
window around dec-24's markers, filled         n/a              98%              59%
detailed route                                 0 (38 min)       9 from the 33rd  0 after the 5th
                                                                iteration        iteration
setup slack, func, SS                          +35.0 ps         n/a              +0.07 ps
least hold slack                               +2.9 ps          n/a              +1.9 ps
clock slew at TT                               met              n/a              44.6 ps
cell area                                      5,770.8 um2      n/a              5,817.1 um2
wire length                                    252,108 um       n/a              233,733 um
power                                          18.861 mW        n/a              18.213 mW
static IR drop                                 0.63% VDD,       n/a              0.47% VDD,
                                               0.55% VSS                         0.43% VSS
=============================================  ===============  ===============  ===============

The flow took 1 h 37 min from synthesis to the first views and 41 minutes for the ECO stage
again. The routed cells without taps cover 64.2% of the core
(55.8% placed with taps).

Not run on this database: the partition's own checks (clock tree, crossings, scan shift
simulation, floorplan and utilization), the views' comparison with the LEF that the top was
placed on, and flat timing across the hierarchy with the top. The 0.07 ps of setup margin on
the moved register is what the sign-off run reads, and nothing in the flow times it before.
