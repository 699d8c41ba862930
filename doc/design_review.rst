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
     - Each partition sends its bound in lanes without a record. A request that finds its
       location open waits in its bank's hold list until the other direction's bound reaches
       its timestamp and 16 core cycles more, so the previous completion pairs first and the
       reused request is then written on a closed location (plan, Hold lists). A completion
       older than the open request is counted as unmatched, which under the interface's
       conditions follows only from a lost lookup, a dropped message or a full hold list.
     - ``order_reuse``. ``tracker``: stale completion case. ``model_cases``. Tag lifecycle model.
       ``hold_lists``: stale entries, a tag reused twice with the reuses in eight pairs of
       hold list entries in every bank.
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
     - A 36-record buffer ahead of the packer absorbs 16 core cycles of four pairings from
       empty, and a 17th cycle drops two (plan, Sizes and margins). Records beyond it are
       dropped and counted.
     - ``capture_burst16``: 16 cycles of four pairings on both links, all 64 records
       delivered. ``capture_burst``.
   * - S6
     - A dropped time record gives every later record a wrong upper timestamp.
     - medium
     - The packer compares with the upper bits of the last time record written, and after any
       drop writes a time record before the next pair.
     - ``record_port``: time record after a drop.

Review of the banked tracker
----------------------------

The tracker was rebuilt by bank after the first full pass, and this round takes the new
plan (the tracker sections, Record path, Sizes by unit and Sizes and margins) against the
interface note (Pairing at the top, Records, Latency trigger, Registers, Order and
collisions) and the cases above. Loss rates marked as estimates come from stepping the
plan's queue and issue rules cycle by cycle over 200,000 to 1,000,000 cycles of random tags. That
calculation is not part of the repository, and the sizing program of the model note is the
run that must confirm each figure. The fixes of B1, B3, B4, B5, B6, B7 and B8 are now in
the plan, the interface note and the RTL, as each row says. B2, B9, B10 and B11 are
answered in their rows.

.. list-table::
   :header-rows: 1
   :widths: 5 24 8 30 33

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - B1
     - A read stream in which every M2S Req gets an NDR and a DRS (the interface's own second
       completion). The two completions reach one bank queue back to back. The first issues in
       cycle t, the interlock holds the second in t+1 and t+2, and nothing behind it issues.
       With two requests downstream and one NDR and DRS pair upstream a cycle, 6.2e-3 of the
       lookups are lost (estimate), over 6,000 times the plan's bound, and 3.0e-3 at three
       lookups a cycle. The hold is also a cycle longer than the hazard, since a lookup issued
       in t+2 reads the valid bit in t+4, after the pair cleared it at the end of t+3.
     - high
     - Replace the interlock by a bypass inside the bank. The valid bit read in T2 is masked
       by the clear of a T3 pair with the same index, and a request's set wins over that clear.
       Lookups of one location then issue in consecutive cycles, because the later one's SRAM
       access at the end of its T1 already follows the earlier one's. The estimate falls to
       8e-6 (the level of B2), or to 6e-4 with a one-cycle hold. The pipeline model of the bank
       is run again with the bypass. Adopted: the plan's Issue section and
       ``fdt_tracker_valid`` apply the T3 clear to the T2 read, and the hold is gone.
     - ``bank_conflicts`` with an NDR and DRS stream at full rate, reporting ``LOST<j>`` per
       lookup. The sizing program with the same traffic. Pipeline model.
   * - B2
     - Four requests a cycle at random tags (two M2S Req downstream, two D2H Req upstream).
       No entry can issue with the head, so each bank issues one a cycle against binomial
       arrivals of mean 0.5. The Markov chain of one bank's queue level gives a loss of 2.3e-6
       per lookup at 8 entries (4.7e-7 at 9). The plan's "under one in a million" holds only
       where requests and completions are mixed.
     - low
     - State the bound for groups of one kind in the plan and the interface. The depth stays
       at 8, because the four write columns need a multiple of four, and 12 entries would add
       3,968 flip-flops that the top does not have (B10).
     - ``tracker`` request bursts at random tags report lost lookups per lookup. Sizing
       program with groups of one kind.
   * - B3
     - Bank 0 is full during a burst of four lookups a cycle to it. Identity X is open with
       R1 at timestamp 100. Its completion C1 (480) and the reuse R2 (490) both meet the full
       queue and are lost, counted in ``LOST<j>``. C2 of X (590) then finds space, pairs with
       R1 and records a latency of 490 against a true 100, and the trigger can fire on it.
       S3's fix relies on R2 reaching the bank. The interface calls pairing exact under its two
       traffic conditions and does not require that nothing is lost.
     - medium
     - Interface, Pairing at the top: pairing is exact only while ``LOST<j>`` and partition
       counters 3 and 4 stay at 0, and after a lost request a later completion of its identity
       can pair with the request before it and report a latency that is too long. No design
       change, because a lost lookup never reaches its bank, and marking its location would take
       128 more flip-flops per bank. Adopted in the interface note.
     - ``bank_conflicts``: a tag reused inside a one-bank burst, with the stated outcome.
   * - B4
     - Class 0 tag 5: R1 downstream at timestamp 1000, its NDR C1 upstream at 1200, and R2
       reuses the tag at 1201, which meets the reuse condition. C1 waits 60 cycles in full
       upstream lane queues while R2 passes at once, so R2 displaces R1 and C1 is stale. Both
       conditions under which the interface calls pairing exact hold, and a transaction is lost.
       The 89-cycle skew is also built wrongly. A request, its completion and a reuse of the
       identity share one bank queue, which keeps their order, so the 24 cycles of a full bank
       queue do not apply. The sum leaves out the span from a flit's timestamp (first beat) to
       its last beat, at least 3 cycles for a 256-byte flit.
     - medium
     - Fixed by the hold lists of S2. R2 finds R1 open and waits until the upstream bound
       reaches its timestamp and the due delay has passed, while C1 pairs with R1. A
       completion that follows its request at the tap by less than the skew finds no open
       entry, keeps its reserved place and reads again when due, after its request is
       written. The skew of the interface note, which includes the idle cycles that an open
       256-byte flit may take (O1), bounds the wait. Interface, Pairing at the top.
     - ``order_reuse``: the reuse one to four cycles after C1's timestamp behind full upstream
       lane queues. ``order_overtake``: a completion that follows its request by less than the
       skew. ``hold_lists``: second completion, completion first and due while busy, with the
       overtaking completions in every hold list entry of every bank.
   * - B5
     - Bank 3 holds five queued requests when completion A reaches it, and completion B
       reaches the empty bank 5 one cycle later, so B pairs four cycles before A. A meets the
       threshold. The interface takes ``EVENT_COUNT`` as the pairs before this one and orders
       lookups by arrival, which gives N. The plan gives the pair count before A's cycle plus
       the older pairs of that cycle, N+1, and N if B had paired in A's cycle. Neither order
       matches the stored records (bank order). When pairs of two banks meet the threshold in
       one cycle, no document says which of them sets ``EVENT_TIME`` and ``EVENT_COUNT``.
     - medium
     - Interface, Latency trigger: ``EVENT_COUNT`` is ``PAIRS<j>`` before the core cycle in
       which the pair is made plus the pairs of that cycle that reached the tracker before it,
       so it can differ from arrival order by the pairs that passed it in other banks. Of
       several pairs over the threshold in one cycle, the one that arrived first sets both
       registers. The bench predicts the count from a cycle model of the bank queues. Adopted
       in the interface note, which the RTL's age order of each cycle's pairs already follows.
     - ``latency``: two pairs of one cycle over the threshold, and a triggering pair held
       behind a backlog while a younger pair in another bank passes it.
   * - B6
     - After more than 2^23 cycles of traffic the reader holds upper time bits X, not 0. A
       core reset with a ``div_sync`` strobe clears the timestamps, and the packer's copy of the
       last time record leaves reset at 0. The first pair after release has bits 31:23 of 0, so
       no time record is written, and the reader places the next 7.5 ms of records X times 2^23
       cycles late. A copy kept through reset fails when the reset emptied the FIFO before the
       reader took the word with the last time record. The drop rule does not cover a reset.
     - medium
     - Interface, Records: after a core reset the first stored pair record is preceded by a
       time record, as after a drop. Reset sets the packer's drop flag. The packer already
       forces a time record after reset, and the interface note now says so.
     - ``resets``: the first record word after release starts with a time record and its pair.
   * - B7
     - A trigger saves ``EVENT_TIME0`` and ``EVENT_COUNT0``, then a core reset alone. The
       interface clears counters and ``trig_out`` in reset but gives no value for the event
       registers, so a read in the first cycle after release has no stated outcome.
     - low
     - Interface, Resets: the event registers clear to 0 in a core reset. Adopted in the
       interface note (Latency trigger), as the RTL already does.
     - ``resets``: event registers read after a core reset that follows a trigger.
   * - B8
     - A displaced request is "counted as unpaired" in the plan (Issue) and in the interface
       (Pairing at the top), while ``UNPAIRED<j>`` counts channel 2 and 5 to 7 messages and
       ``DISPLACED<j>`` counts displaced requests. A bench written from the text expects
       ``UNPAIRED<j>`` to move.
     - low
     - Both notes say "counted in ``DISPLACED<j>``". Adopted.
     - ``tracker``: ``DISPLACED<j>`` and ``UNPAIRED<j>`` read after one displacement.
   * - B9
     - A request carries its record index (the link's request count, 10 bits) through its
       bank queue entry and the write port into the SRAM, and no record field, register or
       trigger reads it back. It sets the entry width at 62 bits, where a completion needs 59,
       so it costs 384 flip-flops in the queues of the two links alone.
     - low
     - Name its reader in the interface, or drop it from the entry and the write port with a
       written reason, since the requirements list it among the SRAM contents.
     - Synthesis count of the bank queues in the run record.
   * - B10
     - The flip-flops that the plan itself lists, per link: 9,156 in the tracker units, the
       receive registers (at least the 55 bits read by the group stage and a valid, 8 x 56),
       the record buffer (32 x 71, a record without its type plus timestamp bits 31:23), the
       packer (2 x 71 and a 512-bit word) and the prefetch and output registers (1,024), with
       512 counter and event bits for both links. That is 27,620. The kit's smallest scan flop
       (SDFHx1) is 1.35 x 0.27 um, 0.3645 um2 and not 0.34, so they take 10,070 um2 against the
       8,000 um2 that 52% of the 45,500 um2 outside the partitions leaves beside the SRAMs'
       15,666 um2. The top is at 56.6% before any logic (52.1% even with unscanned flops), and
       the planned 30,000 own cells cannot hold these flops and the table's 21,800 choice
       inputs per link.
     - high
     - Derive the top's area by unit in Sizes and margins. Cut storage that can be derived:
       the bank queue timestamp as its low 8 bits against a timestamp counter at the top (no
       lookup issues more than about 100 cycles after its timestamp), the record index (B9) and
       the completion's direction, which follows from its class. That saves 3,584 flip-flops
       and leaves 8,760 um2 of flip-flops alone, so 52% at the top is not reachable within the
       86,000 um2 die with this function. The plan says so, and the miss stands in
       signoff/pending with the figure of the first placement. Answered: the synthesis of
       run top-25 counts 32,742 flip-flops and 164,960 cells, so the 86,000 um2 die would
       hold the top's own cells and SRAMs at about 90%. The top keeps the 509.8 x 254.9 um
       die, and the die-area goal and the size stand in signoff/pending with that figure.
       The timestamp cut is not made, because it ties the queue to a second timestamp
       counter at the top.
     - Utilization check at the first placement of the banked tracker, and the synthesis cell
       counts by unit in its run record.
   * - B11
     - On the 415 um die a link has 207.5 um of width. Its FIFO pair takes 86.5 um (two
       33.25 um macros and the 20 um channel), so the bank row, from 15 um beyond it to 3 um
       from the centre, has at most 103 um. Eight banks of 8.36 um with their 8.5 um logic
       columns need 134.9 um, more than the 121 um left with no gaps at all. The Floorplan
       section still gives the 487.68 x 243.84 um die, on which the row fits (139 um), and
       43 um of top logic beside the partition row, where 415 um leaves 6.8 um.
     - high
     - Rewrite the Floorplan section for 415 x 207 um. Keep one row of banks at a pitch of
       about 12.9 um and place each bank's logic below its macro, where the band has about
       65 um above the partitions, with the 4.5 um beside each macro left for the escape of
       its pins. A global route of that floorplan decides it before placement. Answered by
       B10: on the die of run top-28 the bank row has about 127 um per link, a 15.9 um pitch.
     - Floorplan check in CI, and the global route congestion map of the first run on the
       new outline.
   * - B12
     - A request and its completion in one core cycle with one timestamp, where the request
       stands behind another completion in its own flit: downstream H2D Rsp of tag t, upstream
       NDR of another tag and then D2H Req of tag t. The merge at the heads takes the H2D Rsp
       first (both heads are completions, so downstream goes first), and it is counted as
       unmatched. The interface promised the request first. Found by the top bench
       (``tracker``).
     - low
     - No order of the group can keep flit order and take every request of one cycle before
       its completion (downstream completion A and request B, upstream completion B and
       request A), so the group keeps its merge at the heads. The completion taken first
       finds no open entry, keeps its reserved place in the hold list and reads again when
       due, after its request is written, so it pairs (interface, Pairing at the top).
     - ``tracker``: the case, with the outcome of the interface note.

Review of the order between the directions
------------------------------------------

The partition's bound and the order of a link's two directions at the tracker (findings
S2 and B4) were reviewed against the requirements, the plan and the interface note, with
the RTL read only to confirm a case. Cycle counts were worked from the plan's stage tables
and were not simulated. O2 to O5 are cases of a design in which every lookup waits until
the other direction's bound passes its timestamp, which exact pairing does not need. The
banks' hold lists (plan, Hold lists) make a lookup wait only where its location needs it,
and answer them. O1 is fixed in the partition and O6 in the interface note.

.. list-table::
   :header-rows: 1
   :widths: 5 24 8 30 33

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - O1
     - A port receives the first beat of a 256-byte flit whose header gives a later beat
       messages, and no further beat comes. The partition's bound stays at that flit's
       timestamp, so every lookup of the other direction that waits for the bound waits
       without end. Setting ``cfg_enable`` to 0 does not help, because an open flit is closed
       only by a beat.
     - high
     - Fixed. An open flit is closed in every core cycle in which ``cfg_enable`` is 0, and in
       its eighth idle cycle (``FLIT_GAP`` = 8), which counter 6 counts. A port that stops
       holds the bound for eight core cycles at most, and an open flit adds at most 21 core
       cycles to the skew.
     - Partition bench ``open_flit`` and top bench ``order_stall`` (a stop with and without
       ``cfg_enable`` 0). Both fail on the ingress before the fix.
   * - O2
     - Twelve data headers downstream and one completion upstream in the same cycle, the
       completion's request open long before. A completion that waits for the downstream
       bound, which the data headers hold back, raises the trigger 24 core cycles after its
       beat, and up to 42 behind an open 256-byte flit of the other direction, against 20.
     - high
     - Fixed. A completion whose request is open pairs at its first read whatever the other
       direction carries, so the 20 core cycles hold without contention in its ordinary
       sense, competition for the completion's own queues, group and bank (interface,
       Latency trigger).
     - ``latency``: the bound without contention. ``trigger_behind_flit``: the completion
       one cycle after the first beat of a 256-byte flit of data headers on the other port,
       or in the same cycle, with 0, 1 and 7 idle cycles between that flit's beats, at most
       20 core cycles for each link and class.
   * - O3
     - A burst leaves the upstream lane queues 20 cycles behind, and traffic at the rated two
       messages a cycle keeps that backlog. If each downstream lookup waits for the upstream
       bound, it waits about 20 cycles, about 40 must be held at once, and every one that
       finds no room is lost while the traffic lasts.
     - high
     - Fixed. A request to a closed location is written at once and a completion whose
       request is open pairs at once, so a backlog in one direction holds no lookup of the
       other that does not meet its own location's traffic. Only a request that finds its
       location open and a completion that finds no open request of its identity are held,
       16 per bank, and the bank still takes a request and a completion in each cycle. A
       lookup that must be held on a full list is lost and counted, never paired out of
       order. In ``order_backlog`` no lookup is lost and pairing is exact.
     - ``rate_behind_burst``: two 256-byte flits of data headers upstream while 80 requests
       arrive downstream at the rated rate, and 40 at half of it, then their completions:
       ``PAIRS0`` rises by 80 (40), ``LOST0`` and ``UNMATCHED0`` unchanged.
       ``order_backlog``: no lookup lost in a lasting backlog at the rated rate.
   * - O4
     - A lookup waits the stated 68 cycles while one lookup arrives every four cycles behind
       it. If the lookups behind it wait with it, 17 must be held, the waiting one included,
       with the room counted before any of them leaves.
     - medium
     - Fixed with O3. The lookups behind a held one in its bank queue do not wait for it,
       so a wait holds no queue of lookups.
     - ``rate_behind_burst`` at half the rated rate.
   * - O5
     - One timestamp on three messages: upstream a completion of tag Y and then a request of
       tag A, downstream the completion of tag A. Both traffic conditions of the interface
       hold, and the downstream completion is taken first and counted as unmatched.
     - low
     - The downstream completion finds no open entry, keeps its reserved place and reads
       again when due, after the request of tag A is written, so it pairs. The interface
       asks for a completion not older than its request.
     - ``tracker``: the equal-timestamp case of B12.
   * - O6
     - A partition built or checked from the interface's bound gives other values than the
       design sends. A core cycle with a single message stamped 0x11 on lane 0 and nothing
       else held gives lane 1 the bound 0x1E, and a 256-byte flit whose beat 1 carries
       messages and whose beats 2 and 3 are data holds the bound until beat 3.
     - low
     - The interface (Message records) defines the bound as the design takes it: at the end
       of the lane's core cycle, an accepted beat only ahead of the header decode, and an open
       flit with a nonzero code in any of generic slots 4 to 15 until it closes.
     - Partition bench, ``bound`` run and the bound check of every run, which hold every bound
       to the messages sent after it and the bound with nothing held to a fixed lag. The three
       points are not checked one by one.
