top-03: fdt_top placed in the outline sized for 52%
===================================================

The netlist of top-01 was placed at 384 x 271 um with ``GPL_TIMING_DRIVEN = 0`` (top-02)::

    make -C flow/fdt_top floorplan place
    make -C flow/fdt_top check
    make -C flow/fdt_top timing

.. image:: top-03.png

The partitions stand at y = 4.03 um with 11.91 um channels. Each link's capture FIFO is
under the north edge at its outer end, and its banks stand in two rows of four in the
middle of the band. Global placement took 10 minutes and ended with a weighted routing
congestion of 1.18 after inflating cells by 24%. The resize step then repaired slew and
capacitance in 22 minutes::

    [INFO RSZ-0034] Found 1265 slew violations.
    [INFO RSZ-0036] Found 22 capacitance violations.
    [INFO RSZ-0038] Inserted 3056 buffers in 1263 nets.

Detailed placement found no overlap. The scan stitch made six core family chains of
4,059 or 4,060 flops, one pclk chain of 88 flops, and joined the 16 partition chains to
their ports. ``scripts/check_floorplan.tcl`` passes::

    utilization 53.4% (37200 um2 over 69615 um2), target 52%
    chain scan_in[16]: 4059 flops, clocks {clk_core}, ends at scan_out[16]
    chain scan_in[22]: 88 flops, clocks {pclk}, ends at scan_out[22]
    3368 SRAM inputs traced
    FLOORPLAN CHECK PASSED

Timing
------

Figures are from ``constraints/fdt_top.sdc`` in func mode, with ideal clocks, placement
parasitics and the floorplan-level abstract of ``fdt_dec``, so paths to and from the
partitions rest on a view whose clock and high-fanout inputs are not yet buffered.

==================  ===========  =======
clocks              setup (ps)   hold at FF (ps)
==================  ===========  =======
clk_core, clk_core  -1,225.2
clk_core, clk_half  -64.1
clk_half, clk_core  -82.5
clk_half, clk_half  497.4
clk_core, clk_qtr   -30.0
clk_qtr, clk_qtr    1,558.5
pclk, clk_core      510.7
clk_core, pclk      -5.5
all                 -1,225.2     -277.8
==================  ===========  =======

TNS at SS is -1,265 ns. The worst path runs from ``u_half_div.half_state``, which tells
both links' trackers which core cycle of a half-rate cycle they are in, through 20 buffers
across the band to ``u_link1.u_tracker.u_issue.match_group[14]``. One register drives
that signal for the whole top, so it needs copies near each link's tracker in the RTL.
The -5.5 ps between clk_core and pclk is the synchronized core reset reaching the APB
side's synchronizer through the buffers that distribute it to the core family. The worst hold, at a
partition's ``half_phase`` output, rests on the abstract's clock latency. Hold on the
top's own paths is at least 11.9 ps at FF before the clock tree.

The first timing read of this database left ``scan_en`` free in func mode, as the flow
did. Its worst path was then -20,501.6 ps, from ``scan_en`` through a chain of 28 repair
buffers to ``u_dec3/scan_en``. Since ``scan_en`` is static in functional operation, the
SDC now holds it at 0 in func mode and the flow mode keeps it free for hold with its setup
cut. The placement itself was made with the earlier SDC.

The early sign-off run on this database passes its five checks::

    make -C flow/fdt_top early
    PASS  exceptions   3 of 3 items passed, 616 s
    PASS  sdc          23 of 23 items passed, 627 s
    PASS  constrained  12 of 12 items passed, 628 s
    SIGNOFF PARTIAL fdt_top (not signed off): 5 passed; ...

It notes that ``fdt_dec`` has no Liberty view at the path the configuration names, so the
paths through the partitions were not judged there.

Not run: clock tree, global route (and with it review finding R12), hold repair, and
timing against the partition's placed views.
