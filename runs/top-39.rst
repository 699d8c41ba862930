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

RESULTS_PENDING
