Leven-FDT block plan
====================

Leven-FDT is the CXL.cache/mem flit decoder and transaction pairer of a protocol
analyzer. It taps two x8 links, link 0 on the host side of a switch and link 1 on the
device side. Four copies of the hardened partition ``fdt_dec`` decode one link
direction each, and the top ``fdt_top`` pairs requests with completions per link,
packs paired records into a capture FIFO and drains it to the trace memory controller.
The kit is ASAP7 and the flow is OpenROAD-flow-scripts with our own hook scripts.
Ports, formats and registers are given in the interface note.

Levels and names
----------------

=======================  ==========================================================
item                     name
=======================  ==========================================================
levels                   ``fdt_dec`` (partition), ``fdt_top`` (top)
partition instances      ``u_dec0`` link 0 down, ``u_dec1`` link 0 up, ``u_dec2`` link 1 down, ``u_dec3`` link 1 up
link units               ``u_link0``, ``u_link1`` (module ``fdt_link``, not hardened)
register block           ``u_regs`` (module ``fdt_regs``)
clocks                   ``clk_core``, ``clk_half``, ``clk_qtr``, ``pclk``
modes                    ``func``, ``shift``
sizing parameter         ``LANE_QUEUE_DEPTH`` in ``fdt_dec``
=======================  ==========================================================

Clocking
--------

=========  ============================================  ==========  ==========  ==================
clock      source                                        frequency   period      setup uncertainty
=========  ============================================  ==========  ==========  ==================
clk_core   port ``clk_core``                             1,125 MHz   888.9 ps    26.7 ps
clk_half   /2 divider in each partition and at the top   562.5 MHz   1,777.8 ps  53.3 ps
clk_qtr    /4 divider at the top                         281.25 MHz  3,555.6 ps  106.7 ps
pclk       port ``pclk``, asynchronous                   100 MHz     10 ns       300 ps
=========  ============================================  ==========  ==========  ==================

Hold uncertainty is 8 ps on every clock. There are six dividers, four /2 in the
partitions and one /2 and one /4 at the top. Each is a register on clk_core followed by
a clock mux (``fdt_clk_mux``) that selects clk_core when ``test_mode`` is 1. The
generated clock is defined on the mux output.

The strobe ``div_sync`` aligns the dividers. The top registers the pin once and sends
the registered strobe to each partition, and each level registers it once more before
its dividers, so every divider sees it after exactly two registers. A level honours the
strobe only while its own synchronized core reset is asserted. In a cycle with an
honoured strobe ``s``:

- the /2 register ``half`` is loaded with 0, otherwise it toggles;
- the /4 count ``count`` is loaded with 0, otherwise it counts up by one;
- the /4 register ``qtr`` is loaded with 0, otherwise with the inverse of ``count[1]``;
- ``half_phase`` is loaded with 1, otherwise it toggles;
- ``qtr_phase`` is loaded with ``s`` or ``count == 3``.

clk_half and clk_qtr then rise together on the second core edge after the strobe and
every fourth edge after that, and clk_half rises on every second edge. The strobe
registers and the divider registers have no reset, so the dividers run through reset.
The chip must pulse the strobe for at least one cycle, at least four core cycles before
it releases ``core_rst_n``. A strobe outside reset is ignored, because realigning in
traffic would shorten a divided clock period and clear the timestamps under open
transactions. The honoured strobe also clears the timestamp counters.

Resets
------

``core_rst_n`` resets the core family (clk_core, clk_half and clk_qtr) and ``presetn``
the APB domain. Both are asynchronous. Each level has its own reset synchronizer per
domain (``fdt_reset_sync``, asynchronous assertion, release after two clk_core edges),
and every other register has a synchronous reset or none. Registers on clk_half and
clk_qtr take the clk_core synchronizer's output, which changes on a core edge and is
stable for a whole divided period around their edges. A reset of one domain alone:

- core reset alone: the partitions drop beats, the tracker closes every entry, the
  FIFOs empty, counters clear and ``trig_out`` falls. The register block keeps its
  values and sends the whole configuration again after release.
- APB reset alone: the register block returns to its reset values, the core family
  keeps running with its last configuration until the reset configuration arrives after
  release. A status handshake in flight is abandoned and the core side returns to idle.

Partition ``fdt_dec``
---------------------

=====  =====  ================================================================
stage  clock  work
=====  =====  ================================================================
P0     core   input registers; framing; timestamp of the first beat
P1     core   header decode; layout codes of the four slots registered in copies
P2     core   per-slot message count and channel of each message position
P3     core   credit counters; message slots written to the lane queues in rotation
P4     core   compactor: the two oldest messages chosen, emptied head slots popped
P5     core   extractor: the two chosen messages unpacked from their registered selects
P6     half   output register, two core cycles per half-rate cycle
=====  =====  ================================================================

Slots that carry messages are written to the four lane queues in rotation, not by slot
position. A slot with one message followed by a slot with three therefore never waits
behind its own lane, and the four heads are always the four oldest slots. Since every
queued slot carries at least one message and two messages leave per cycle, only the two
oldest heads can supply a cycle's messages, so the extractor unpacks those two. Each
head keeps a count of the messages already sent, and the compactor pops a head once all
of its messages are sent. A popped entry can be written again in the next core cycle,
because the queue's level and full flag are registers that change at the end of the pop
cycle, so a slot that meets the full queue in the pop cycle itself is dropped. The partition
bench's five overflow bursts dropped 14, 14, 15, 16 and 29 slots, as its model predicts
from this rule with the compactor one cycle after the queue write.

Top ``fdt_top`` and the tag tracker
-----------------------------------

Each link unit receives eight records per half-rate cycle on clk_half registers above
its partitions. In the first core cycle of a half-rate cycle the tracker takes lanes 0
and 1 of both partitions, and in the second lanes 2 and 3. Each message is classed as a
request, a completion or other (interface note, pairing table), and its location is
hashed from class and tag:

``loc[9:0] = tag[9:0] ^ {2'b00, tag[15:10], class[1:0]}``, bank ``loc[2:0]``, index
``loc[9:3]``.

Every bank is a ``fakeregfile_128x64`` with one write port (requests) and one read port
(completions), both on clk_core. An entry holds class (2 bits), tag (16), request opcode
(4), request timestamp (32) and record index (10, the link's request count). Valid bits
are held in registers. The pipeline is:

=====  ===============================================================================
stage  work
=====  ===============================================================================
G      group: the four messages classed, hashed and ordered, compared with the buffer
T0     issue: per bank one request and one completion, oldest first, buffer before group
B      bank port: issued lookups switched onto the bank ports and registered
T1     falling-edge registers at the macro pins; the SRAM samples at the end of the cycle
T2     valid bits read; compare class, tag and timestamp order; requests set their valid bit
T3     latency and threshold; pair record out; a pair clears its valid bit at the end
T4     ``trig_out`` register
=====  ===============================================================================

The group stage and the bank-port stage were added to the first plan's five stages. The
group stage keeps the ordering of four messages off the issue path, and the bank-port
register is there because the switch from the buffer into the falling-edge registers in
half a cycle missed by about 110 ps before wiring. The two added stages lengthen the path
from a flit beat to the trigger:

=============================================  ==================================
step                                           core cycles after P0 registers it
=============================================  ==================================
P1 to P5 in the partition                      5
wait for the half-rate edge and P6             1 to 2
top receive register (one half-rate period)    2
second group of the half-rate cycle            0 to 1
G, T0, B, T1, T2, T3 and the T4 register       7
total                                          15 to 17 of the 20 allowed
=============================================  ==================================

The bench's latency run measures 17 cycles.

A request writes at the end of T1 and a completion reads at the end of T1, so a
completion reads every request issued in an earlier cycle. To keep each location's
operations in order we state one interlock and no forward: a lookup issues only if no
completion to its location is in its two cycles after issue, no older candidate for its
location waits or issues in the same cycle, and its bank port is free. Within the new
group, the messages of one direction keep their lane order, which is flit order. The two
directions are merged by timestamp, older first, then the request first, then the
downstream message first. The model check of the bank pipeline found both rules
necessary: the looser interlock let a request and a completion of one location issue
together, and a timestamp sort inside one direction reordered two messages of one flit.
Since requests read and set their valid bit in T2 and pairs clear it at the end of T3,
the interlock also keeps a valid-bit read from meeting a pending clear.

A lookup that does not issue waits in the conflict buffer (16 entries, shared by the
link's banks). Free entries are chosen one cycle ahead, in lane order, for the group that
will issue next, and an entry freed in one cycle is reused by the group two cycles later.
A new lookup that finds no free entry is lost and counted, even if its bank port is free.
The model note gives the loss at full rate: with this allocation 16 entries
meet the one-in-a-million target with no lost lookup in 120 million.

A request that finds the valid bit set displaces the open request, which is counted as
unpaired. A completion pairs only if the entry is valid, its class and tag are equal,
and its timestamp is not older than the entry's request timestamp. Timestamps are
compared by the sign of their 32-bit difference, so they may wrap. A completion older
than its request is one that was overtaken by the reuse of its tag between the two
directions' queues. It is counted as unmatched and leaves the entry to the new request.

Up to eight completions can pair in one cycle, one per bank, while the record buffer takes
four. The record stage registers each cycle's pairs with their rank by age, then passes
the four oldest pairs on and holds up to eight more for later cycles. A pair that finds
this stage full is dropped and counted in REC_DROP. The trigger judges every pair in the
cycle it is made, and the event count orders the pairs of one cycle by age.

Record path
-----------

Pair records go from T3 into a 32-record buffer per link, then to the packer, which
fills 512-bit words of eight records and inserts time records as the interface note
states. The capture FIFO is two ``fakeram7_256x256`` side by side on clk_half, written
in one half-rate cycle and read in the next, the slots following the /4 count. Read
words pass to a prefetch register and the ``rec<j>`` output register on clk_qtr.
``rec<j>_ready`` enables the output register directly.

Register block
--------------

The APB3 slave holds CTRL and the thresholds on pclk. The configuration crosses to the
core family as held data qualified by a toggle through a two-stage synchronizer. Each
release of either reset sends the whole configuration again. TRIG_CLEAR crosses as a
toggle command. Status reads cross by a request toggle and an acknowledge toggle, each
through a two-stage synchronizer, with the address and the read data held.

Floorplan
---------

The partition is 91.37 x 103.68 um with a core ring of 1.08 um and routes on M1 to M6.
Flit pins are on the south edge in bus order, and ``msg_*``, ``half_phase``, ``cfg_*``,
``stat_*`` and the test ports on the north edge, with ``clk_core`` at the north centre.
Its grid has rails on M1 and M2 and straps on M5 and M6, and the M6 straps are its supply
pins.

The top is a 487.68 x 243.84 um die (2:1) and routes on M2 to M7:

- The four partitions stand in a row on the south edge at y = 4 um, ``u_dec0`` to
  ``u_dec3`` from west to east, with 12 um channels under soft blockages. The row is
  centred, so 43 um of top logic stands beside it on each side.
- Each link's capture FIFO stands at its outer end of the die, under the north edge.
  Both SRAMs face the centre (MY for link 0, R0 for link 1) with a 20 um channel between
  them, so only the outer SRAM is reached across the inner one. The record port pins
  are above the pair.
- Each link's eight tracker banks stand in one row under the north edge, evenly spread
  from 15 um beside its FIFO pair to 3 um from the centre, each with its pins and a logic
  column of about 8.5 um on the side of its FIFO (R0 for link 0, MY for link 1). The band
  between the banks and the partitions is free of macros, and holds the receive
  registers above the partitions and the tracker logic. Two rows of four in the middle of
  the band left three times the global route overflow of the placed design (runs top-11
  and top-13).
- Flit pins stand straight below the partition pins that they feed. ``trig_out`` is in
  the centre channel on the south edge, ``clk_core``, ``div_sync`` and ``qtr_phase`` at
  the north centre, APB, resets and test ports on the west edge beside ``u_dec0``.
- SRAMs are placed in R0 or MY only. The top's grid has the partition's straps and its
  own M7 straps, which land on the partitions' M6 pins through a macro grid. Each SRAM
  takes its supply from the M5 straps onto its M4 pins.

Clock tree
----------

Each level builds one register tree from its ``clk_core`` pin with SLVT buffers, estimated
on M5 wires, and gives the trunk nets (those that drive only tree buffers) double spacing
on M5 and M6. The kit's width tables allow no width between the minimum and five times it
on these layers, so the trunk keeps the minimum width. Each divider register, and the test
input of its clock mux, is moved after the tree is built from its leaf position to the
trunk net whose arrival brings the divided registers to the mean arrival of the clk_core
registers, so the divided branches start early and are balanced to clk_core. Clock checks
therefore list the divider registers apart from the sinks.

At the top the partitions' clock pins are sinks with the insertion of their views (about
250 ps at SS). The tree builder puts the clock gates on the same branch as the partitions,
which the register branch matches only with a delay chain at its root, so gated registers
were clocked up to 180 ps before the free ones at FF (run top-14). After the tree is built,
each gate's clock input is moved to the ungated trunk net that brings the mean arrival of
its registers to that of the free registers. A trunk net behind a clock gate is never a
candidate, since it carries that gate's enable.

Each SRAM clock pin has a BUFx12 of its own beside the macro's edge. The buffer's input is
taken off before the tree and joined after it to the leaf net of the wrapper's input
registers, then moved to the ungated trunk net that clocks the SRAM at the mean arrival of
its clock's registers. Joined to a shared leaf net without a buffer, a bank's read clock
arrived 263 ps after its compare registers' at SS, with a 380 ps slew (run top-14). Setup is
repaired against the built tree at SS, and hold in a session of its own at FF, because with
both corners loaded OpenSTA gives a divided clock the other corner's delay up to its divider.

Two parts of this stand open at the top while its placement overflows (run top-20). The
global router takes the trunk rule off clock nets in congested gcells a few at a time and
starts again after each batch, without end at this overflow, so the top takes the rule off
before global route (``FDT_TRUNK_RULE=off``); its trunk then routes on M5 and above at the
default spacing. Hold repair at the top is off (``TOP_HOLD_REPAIR=0``), since it did not
converge after the tree (run top-14) and its step after global route stops on the overflow.
The partition keeps both.

Power grid
----------

Both levels have rails on M1 and M2, straps on M5 (0.12 um) and M6 (0.288 um) at a 5.4 um
pitch, and the partition's M6 straps are its supply pins. The top adds M7 straps of
0.544 um at a 10.8 um pitch, which are its own supply pins and land on the partitions' M6
straps through a macro grid. Each SRAM takes its supply from the M5 straps onto its M4
pins.

Static IR drop may be at most 1.0% inside a partition and 2.0% at the top, so the two
together stay within the specification's 3% per rail. Sign-off feeds each level where the
level above contacts it, not over whole straps:

=========  ==============================================================================
level      feed points
=========  ==============================================================================
fdt_dec    where the top's M7 straps cross the partition's M6 straps (a 10.8 x 5.4 um grid)
fdt_top    where the chip's M8 straps, assumed at a 21.6 um pitch from y = 10.8 um, cross
           the top's M7 straps (``make -C flow/fdt_top power-sources`` writes them)
=========  ==============================================================================

Sizes and margins
-----------------

We count utilization with our own check (``scripts/check_floorplan.tcl``). In a partition
it is all placed cells over the core area, and at the top the top's own cells and SRAMs
over the core area outside the partitions' outlines.

- Lane queue depth. The first synthesis gave 19,331 cells at ``LANE_QUEUE_DEPTH`` 4, and
  each step of depth adds about 1,190 cells, so 27,000 cells would need a depth of about
  10. We use 8, the largest allowed, which gives 24,081 cells (runs dec-01 and dec-05).
  A header-only burst of 32 message slots per partition beyond the drain is absorbed.
- Partition outline. At depth 8 the placed cells take 5,021 um2, so 54% gives a core of
  about 9,300 um2. We keep the 85:97 proportion of the first estimate: 91.37 x 103.68 um
  with a core ring of 1.08 um (run dec-05, 55.4%).
- Top size. The top's own logic is 169,993 cells and 22,200 um2 at the synthesis of run
  top-08, against 18,000 cells in the requirements' estimate and the 25,000 to 28,000 that
  the first plan counted from its named registers. Each link has about 13,700 flops: the
  receive registers, the 16-entry conflict buffer, the bank-port and T1 registers, 1,024
  valid bits, the 32-record buffer, the record stage, the packer and the FIFO's falling-edge
  write, read, prefetch and output registers. The switch from the 16 conflict-buffer
  entries onto the 16 bank ports, each 61 to 71 bits wide, adds about 20,000 cells a link.
  The size stays open. Even without the switch the flops alone come to about 27,400 cells,
  half the 54,000 that sign-off allows, so the estimate cannot be met with the function
  that findings R6, R7 and the second review's case 5 call for. The switch is the part that
  can still shrink, for example by splitting the buffer into two pools of eight entries
  that each serve four banks, which halves it. That change is not made.
- Top outline. The first full synthesis counted the partition views as the top's own logic,
  which made the top look 74% full in run top-05. Without them, the top's 22,200 um2 of
  cells with about 15% for scan flops and repair, and its 15,700 um2 of SRAMs, need about
  79,000 um2 of core outside the partitions at 52%. A 2:1 die of 487.7 x 243.8 um gives
  that, with the partition row centred on the south edge and 43 um of top logic beside it
  on each side.
- Conflict buffer. The sizing program of the model note loses no lookup in 120 million
  at full rate with 16 entries allocated a cycle ahead, and about 6e-6 with 12, so we keep
  16 against the target of one in a million.
- Record buffer. A burst of four pairings per core cycle against a drain of two grows the
  buffer by two records a cycle, so 32 records hold 16 core cycles of such a burst.
- Timing margins. The partition's ports are budgeted in the timing budgets note. Inside
  each level we place to the full period less the uncertainty and the 5% derates, and we
  keep about 5% of the period for the clock tree and routing.
