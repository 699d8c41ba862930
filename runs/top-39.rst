top-39: delay chains sized in rounds against the late arrival (clock tree attempt 6)
=====================================================================================

The tree stage alone on top-32's placement (the same placement as top-37), four threads, hold
step left out::

    make -C flow/fdt_top cts WORK=<copy of top-32 through placement> FDT_DEC_VIEWS=build/fdt_dec/views NUM_CORES=4 TOP_HOLD_REPAIR=0

Where top-37's skew across levels came from
-------------------------------------------

We read top-37's tree database at SS with the own check's parasitics and grouped every top
register by its clock gate or split-tap branch (late arrival, as the check reads it):

- The latest sinks were capture buffer rows whose gate chains overshot: gate means ran from 486
  to 580 ps. The one measured step that sized each chain included the change in the shared tree
  net when the first buffers went in at all its gates, so it understated the later steps.
- Inside each free branch the falling-edge registers (the tracker SRAMs' input registers) arrived
  40 to 50 ps after the rising-edge ones of the same tree, since a falling edge runs about 10%
  slower through every buffer at SS. Split by edge, each branch spans only 13 to 21 ps. clk_half
  showed the same between its receive registers and the FIFO SRAM input registers.
- The flow balanced the midpoint of early and late arrival, while the check judges the late
  arrival, about 7% later on this tree.
- The partition pins stood 236.6 to 256.1 ps apart by 19.5 ps (late), and the partitions' span sat
  below the top's.

What changed
------------

- Each tap is split three ways (gates, rising and falling free registers), and the clk_half mux
  gets a rising and a falling branch (``top_clock_tree.tcl``). The divider node now goes in before
  the root buffer, one insertion each.
- ``top_delay_chains`` sizes every chain in rounds from measured arrivals: divider clock pins,
  gate inputs, free branches (clk_qtr's included), mux test inputs and partition pins. A round adds
  or removes buffers for the gap with the chain's own learnt step and swaps chain buffers to LVT or
  RVT for the part of the gap below one step. Gates and branches get two rounds before the SRAM
  retaps and one after, the others up to three.
- Late arrivals are read from the timing graph after one parasitic estimate (seconds for every
  register), and delay buffers are made in the database rather than with ``insert_buffer``.
- The target is the latest group's late mean. The partition pins go to the midpoint of the top's
  clk_core sinks less the view's insertion plus ``FDT_PARTITION_OFFSET``, now 14 ps, derived in
  ``config.mk`` from the partition's own sink span behind its pin (215.6 to 275.7 ps on top-37).

The first session
-----------------

The chains converged as intended::

    [INFO FLW-0980] target 529.2 ps (late arrival), set by u_link0.u_capture.u_fifo.u_out_gate.u_icg; 402 groups of registers, partition pins at 217.3 to 224.6 ps
    [INFO FLW-0987] round 1: 400 edits, 7 of 402 within 2.5 ps, -31.8 to +32.4 ps from the goals
    [INFO FLW-0987] round 2: 393 edits, 240 of 402 within 2.5 ps, -9.2 to +22.2 ps from the goals
    [INFO FLW-0987] round 1: 180 edits, 324 of 402 within 2.5 ps, -22.5 to +9.3 ps from the goals
    [INFO FLW-0974] u_dec0: 3 delay buffers, clock pin at 284.9 ps for 284.0 ps (top's sinks 491.8 to 567.1 ps, view insertion 259.4 ps)
    [INFO FLW-0957] tree: late slow-corner insertion on clk_core, mean 529.2 ps, 491.8 to 567.1 ps over 28546 sinks

but clk_half's falling branch had no clock: the tree builder, given two branch buffers on the mux
output, left the second one's input without a driver, and the scan order step stopped on it::

    [ERROR FLW-0933] no clock arrival at u_link0.u_capture.u_fifo.u_sram0.wdata_q\[16\]$_DFF_N_

The repair hook now joins any branch buffer below a mux whose input has lost its driver to the
mux output (``FLW-0989``), and the stage ran again.

The second session (30.3 minutes, against 50.5 for top-37) ends with::

    [WARNING FLW-0989] u_half_div_u_clk_mux_u_ao_fall5337 had lost its driver and is joined to the output of u_half_div.u_clk_mux.u_ao
    [INFO FLW-0984] clk_core: 393 groups of registers, means -22.5 to +7.4 ps from the target
    [INFO FLW-0984] clk_half: 2 groups of registers, means -6.7 to -0.6 ps from the target
    [INFO FLW-0984] clk_qtr: 5 groups of registers, means -5.9 to +9.4 ps from the target
    [INFO FLW-0957] repair: late slow-corner insertion on clk_core, mean 529.2 ps, 491.8 to 567.1 ps over 28546 sinks
    [INFO FLW-0957] repair: late slow-corner insertion on clk_half, mean 526.2 ps, 481.3 to 566.8 ps over 1943 sinks
    [INFO FLW-0957] repair: late slow-corner insertion on clk_qtr, mean 529.9 ps, 481.3 to 555.1 ps over 2054 sinks
    worst slack max -13.8

Own clock check on the tree database (placement parasitics)::

    insertion clk_core                  all          64362     491.8     567.1     567.1     595  met
    insertion clk_half                  all           4007     481.3     566.8     566.8     714  met
    insertion clk_qtr                   all           2054     481.3     555.1     555.1     714  met
    skew clk_core                       u_dec0        8954     501.3     561.4      60.1      80  met
    skew clk_core across levels         levels       64362     491.8     567.1      69.8     100  met
    skew clk_half across levels         levels        4007     481.3     566.8      53.6     100  met
    skew clk_core/clk_half crossing     paths         7489         -         -      55.9     100  met
    skew clk_half/clk_qtr crossing      paths         4101         -         -      72.4     100  met
    CLOCK TREE CHECK PASSED at SS

==========================================  ===============  ===============  ===============
own clock check                             top-37, SS       top-39, SS       top-39, FF
==========================================  ===============  ===============  ===============
clk_core insertion, min / max (ps)          438.5 / 581.3    491.8 / 567.1    324.8 / 395.8
clk_half / clk_qtr insertion, max (ps)      571.5 / 553.7    566.8 / 555.1    n/a
skew in a partition (ps)                    60.1             60.1             n/a
skew across levels, clk_core / clk_half     129.2 / 105.7    69.8 / 53.6      71.0 / 51.9
core/half, half/quarter crossing (ps)       89.8 / 54.6      55.9 / 72.4      79.7 / 49.8
setup after the tree, SS (ps)               -6.9             -13.8            n/a
==========================================  ===============  ===============  ===============

Every figure of the own check is met at SS and at FF, the first top tree to pass it.

Open after this run:

- The own check counts unclocked registers but passes with them, so the lost branch driver of
  the first session would not have failed it.
- One round after the SRAM retaps left clk_core groups from -22.5 to +7.4 ps off the target.
- The pclk clock gates were delayed to the core family's target as well (pclk up to 530.2 ps);
  pclk has no insertion limit, but it should be left out of the groups.
- The target (529.2 ps) is set by clk_qtr's output gate at the link 0 FIFO with no delay at all,
  about 20 ps later than top-37's.
- Setup after the tree fell from -6.9 to -13.8 ps; the hold step and global route have not run.

The picture is of the tree database of the second session. Its cells stand where top-32 placed them, and the delay buffers are too small to show at this scale.

.. image:: top-39.png
