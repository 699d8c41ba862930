Design review
=============

The plan was reviewed before design work by engineers who had only the requirements and
the plan. Each finding below has a failing case worked through the plan. A second round
of cases, found by reading the plan against the requirements, follows as S1 to S6. The
last column names the bench run (``+test=NAME`` of ``tb/fdt_tb.sv``) or the layout run
that covers the finding. Status is as of the commit that holds this file.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 24 8 30 33

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Consumer holds ``rec_ready`` high. A registered ready would let the output register
       learn of a transfer only at the edge it happens, so at most half a word per clk_qtr cycle.
     - high
     - ``rec*_ready`` enables the output register directly, and a prefetch register keeps one
       word per clk_qtr cycle.
     - ``record_port``: ready held high counts one word per clk_qtr cycle, random ready checks
       that no word is lost or repeated.
   * - R2
     - ``div_sync`` in traffic clears timestamps (a false latency of 4.29e9) and can realign a
       divider in mid-period.
     - high
     - The strobe is honoured only while the level's core reset is asserted. Strobe and divider
       registers have no reset.
     - ``div_sync``: strobe in mid-traffic changes nothing. The reset simulation shows all six
       dividers in phase.
   * - R3
     - No clock or phase at the boundary of divided-clock ports, so the trace controller can
       sample on the wrong clk_qtr edge.
     - high
     - ``qtr_phase`` on clk_core at the north edge. Each partition drives ``half_phase`` and the
       top keeps a sticky mismatch bit.
     - ``div_sync``: ``qtr_phase`` against every clk_qtr rising edge, mismatch bit after reset.
   * - R4
     - Threshold written twice, then a core reset alone: a toggle crossing leaves the core with
       its default while APB reads back the new value.
     - medium
     - Release of either reset sends the whole held configuration again.
     - ``resets``: each reset alone after an even and an odd number of writes, in mid-traffic,
       then an access in the first cycle after release.
   * - R5
     - One-message queue entries drop messages of a single dense flit.
     - medium
     - Queue entries are whole packed slots. The extractor unpacks the oldest heads and the
       compactor takes the two oldest messages.
     - ``bursts``: ``LANE_QUEUE_DEPTH`` dense slots per lane absorbed, one more gives counted drops.
   * - R6
     - The capture path carried half the tracker's pairing rate.
     - high
     - 64-bit records, eight to a word, four per half-rate cycle. The tracker never waits and a
       record meeting a full FIFO is dropped and counted.
     - ``workload`` prints ``lookups_per_half_cycle`` with no drop. ``record_port`` with ready
       held low shows counted drops and an unchanged lookup rate.
   * - R7
     - Bank load of 0.5 per port is a mean. Two or more lookups meet one bank in 59% of cycles.
     - medium
     - Shared conflict buffer per link, sized by a queueing model, losses counted. Per-location
       interlock in the issue stage.
     - ``tracker``: random tags at full rate report the loss count, completion meeting its request
       in flight, tag reused one cycle after its completion. ``model_cases``: the model check's
       counterexamples. Model check of the bank pipeline and the buffer sizing program.
   * - R8
     - Beats dropped in reset cannot be counted, since the counter is itself in reset.
     - medium
     - Beats in reset are dropped and not counted, and counters restart from 0.
     - ``resets``: flits during core reset, counters read 0 after release, first beat after
       release captured.
   * - R9
     - The top's area was not counted.
     - medium
     - The plan states the top's count. The first synthesis found 138,982 cells of the top's
       own, most of them in the tracker's conflict buffer and bank-port switch, and about
       167,000 on the full RTL (22,000 um2). The die is 487.7 x 243.8 um (2:1), sized for
       52% from that area. The size stays open in signoff/pending.
     - Synthesis counts in runs top-01, top-08 and dec-05, and the utilization check at
       placement (runs top-10, dec-05).
   * - R10
     - A scan swap to rising-edge flops puts the SRAM input registers back on the sampling edge.
     - low
     - Scan flops of the same edge (SDFL for falling-edge registers).
     - Floorplan and scan check in CI, hold at FF.
   * - R11
     - The latency table omitted a cycle for the second group of four messages.
     - low
     - Table corrected to 13 to 15 cycles.
     - ``latency`` prints ``trigger_latency_cycles``.
   * - R12
     - M6 over the inner capture SRAM near 70% used.
     - medium
     - A gap under each FIFO and a global route check there first.
     - Global routes of the top with their congestion maps (runs top-10, top-11, top-13,
       top-14). With the banks in one row (top-14) the largest overflow left lies over the
       inner SRAMs, where the records cross to the packer, so the finding stays open. On
       the larger die of run top-20 the inner SRAMs carry 10 and 91 gcells of overflow 1
       after global route, and the overflow has moved to the tracker logic under the banks.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 24 8 30 33

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - Message slots queued by slot position: three-message and one-message header slots in one
       lane at two messages per core cycle drain at 0.67 slots per cycle, and a third are dropped.
     - high
     - Message-carrying slots are written to the four queues in rotation, so the heads are the
       four oldest slots.
     - ``bursts``: alternating three- and one-message slots in slot position 1 at full rate, no drop.
   * - S2
     - Unequal queue delay between the directions lets a reused tag's request reach the tracker
       before the previous completion.
     - high
     - A completion older than the open request is stale: counted as unmatched, the entry stays
       with the new request, and no latency is computed. The earlier request is counted as
       displaced. One transaction is lost from the trace but never mispaired.
     - ``tracker``: stale completion case. ``model_cases``. Tag lifecycle model.
   * - S3
     - A lost completion leaves its tag open, and the next use of the tag gives a false latency.
     - high
     - A request always overwrites and counts the displaced request. A completion that does not
       match is counted and leaves the entry.
     - ``tracker``: lost completion then reuse.
   * - S4
     - An entry without channel class lets a completion pair with another class's request.
     - high
     - The entry holds class and the full tag, and both are compared.
     - ``tracker``: class 0 tag 1 and class 1 tag 0 open together.
   * - S5
     - Completion bursts pair at twice the FIFO's write rate, and records vanish uncounted.
     - medium
     - A 32-record buffer ahead of the packer absorbs 16 core cycles of four pairings. Records
       beyond it are dropped and counted.
     - ``capture_burst``.
   * - S6
     - A dropped time record gives every later record a wrong upper timestamp.
     - medium
     - The packer compares with the upper bits of the last time record written, and after any
       drop writes a time record before the next pair.
     - ``record_port``: time record after a drop.
