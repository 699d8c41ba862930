top-19: the top's tree on the partition's placed views, stopped
===============================================================

RTL ``ffd0a35``, flow of ``2128c31``, synthesized, floorplanned and placed afresh on the
partition's floorplan-level abstract (``make top-abstract top-synth top-floorplan``, then
``make -C flow/fdt_top place``, four cores). The tree stage ran on views written from the
partition's placed database (``make dec-views``), six cores::

    make -C flow/fdt_top cts TOP_HOLD_REPAIR=0 FDT_DEC_VIEWS=<placed views> NUM_CORES=6

Placement
---------

``make -C flow/fdt_top check`` on ``3_place.odb``::

    utilization 47.3% (42777 um2 over 90389 um2), target 52%
    FLOORPLAN CHECK PASSED

Six core family chains of 4,854 or 4,855 flops and one pclk chain of 88 flops. Placed timing
at SS (``make -C flow/fdt_top timing``) reads -540.0 ps, on the partition's ``flit_valid``
input, where the floorplan-level view counts an 830 ps clock tree delay inside the
partition. The top's own paths are not read on this view.

Tree
----

The placed partition has no tree of its own, so its view gives each partition's clock pin
the input capacitance of every register behind it::

    pin("clk_core") { ... capacitance : 707.1238;

Four such pins on the trunk made every register of the top late::

    [INFO FLW-0961] 271 of 271 clock gates retapped towards the free registers' mean of 5155.9 ps
    [INFO FLW-0957] mean slow-corner insertion 5046.9 ps on clk_core
    [INFO FLW-0957] mean slow-corner insertion 5246.0 ps on clk_half
    [INFO FLW-0957] mean slow-corner insertion 5430.4 ps on clk_qtr

The run was stopped in setup repair, with no database written.

The divider taps were already far off before that: ``half_state`` 335.6 ps and the /4
register 493.4 ps from their targets. The /4 divider was placed at (235.4, 243.3) um, under
the north edge, and the /2 divider at (225.0, 114.2) um near the centre: the placer put them
by wire length, and the taps look only 30 um around each.

Fix
---

The partition's views for the top's tree are written from its tree database
(``make -C flow/fdt_dec views FDT_VIEW_STAGE=4_cts``), with a clock pin of 12.3 fF; the
routed views replace them once the partition is routed.
