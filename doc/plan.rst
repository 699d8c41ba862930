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
are held in registers beside each bank.

A location lives in one bank, so the tracker is built by bank. Each bank has its own
lookup queue, hold list, issue, port registers, valid bits, compare and record queue, and
these form one column of logic beside the bank (``fdt_tracker_bank``). Only two structures
span the link: the group stage, which writes up to four lookups a cycle into the bank
queues, and the drain, which takes up to four pair records a cycle from the bank record
queues. The pipeline is:

=====  ===============================================================================
stage  work
=====  ===============================================================================
G      group: the four messages classed, hashed and ordered; each lookup's rank among
       the group's lookups to its bank; registered
Q      queue write: each bank's lookups written to its queue in group order
I      issue: the head of each bank queue, and the entry behind it when it is the
       other kind and another index, onto the bank ports or into the hold list; a due
       held lookup on a port that the queue leaves free; registered onto the bank ports
T1     falling-edge registers at the macro pins; the SRAM samples at the end of the cycle
T2     valid bits read, with the bypass of a T3 clear; compare class, tag and timestamp
       order; requests set their valid bit; a completion's outcome frees its reserved
       hold place or keeps it as a held completion
T3     latency and threshold; a pair clears its valid bit at the end and is written to
       its bank's record queue
T4     ``trig_out`` register; the drain takes four records in rotation
=====  ===============================================================================

The path from a flit beat to the trigger keeps the stage count of the first full pass:

=============================================  ==================================
step                                           core cycles after P0 registers it
=============================================  ==================================
P1 to P5 in the partition                      5
wait for the half-rate edge and P6             1 (lanes 2, 3) or 2 (lanes 0, 1)
top receive register (one half-rate period)    2
second group of the half-rate cycle            1 (lanes 2, 3) or 0 (lanes 0, 1)
G, Q, I, T1, T2, T3 and the T4 register        7
total                                          16 of the 20 allowed
=============================================  ==================================

The top bench's latency run counts one cycle more than this table. The path holds for a
completion whose request is open, which pairs at its first read whatever the link's other
direction carries (Hold lists).

Group order and bank queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Within a group the messages of one direction keep their lane order, which is flit order.
The two directions are merged by timestamp, older first, then the request first, then
the downstream message first. The group stage turns this order into two small numbers
per lookup: its rank among the group's lookups (for the trigger's age order) and its
rank among the group's lookups to the same bank. Messages that are not lookups are only
counted. In Q each bank writes its lookups at its tail plus their bank rank, so every
bank queue holds its lookups in arrival order.

A bank queue has ``BANK_QUEUE_DEPTH`` entries (8). Two identities at one location differ
in class or in tag bits 15:10, because tag bits 9:0 follow from the location, class and
tag bits 15:10. An entry therefore keeps only those 8 bits of the identity, and is 62 bits:
kind, index (7), class and tag bits 15:10 (8), timestamp (32), and either the opcode and
record index of a request (14) or the direction and group sequence of a completion (11).
The SRAM entry keeps the full tag, since its spare bits cost nothing. Entries are written in four
columns (entry number modulo 4), since the four places a group can write are always in
four different columns. Each column takes one of the four group members, so an entry
needs no choice of its own. The space a group can use is the depth less the entries
that stay after the head issues. The entry behind the head is counted as staying even
when it issues, which keeps the issue compare off the write path (run top-25 measured
-314.5 ps at SS on that path before this change). A lookup that finds no space is lost and counted in
``LOST<j>``. Space is used in group order, so the lookups of its group behind it in the
same bank are lost too, while other banks and later cycles are not affected. A lookup
written in Q issues in the next cycle at the earliest.

Issue
~~~~~

Each bank takes the head out of its queue in every core cycle, a request onto the write
port and a completion onto the read port, or either into the hold list (below). It also
issues the entry behind the head in the same cycle when that entry is the other kind and
has another index, so a bank takes a request and a completion in one cycle. A location's
lookups therefore leave the queue in arrival order and no age matrix is needed. The fields of the head and of the
entry behind it that the issue decides on (kind, index and the low 10 stamp bits) are kept
in registers of their own, once by position and once by kind, loaded as the queue moves
from the entries behind them or from the group's writes of the same cycle, so the decision
and the hold list's compares start at flip-flops rather than behind the queue's read
multiplexers and its pointer. A copy of the head's kind selects the words that go to the
ports. The rest of each word is read
through the multiplexers on its way to a port or a hold entry. The port registers load in
every cycle in which the head or a held entry may issue, and the hold entry that a take
would use whenever the head issues, with its due count, passed flag, age and order bits;
the decision is applied only through the registered port enables and the hold list's
occupied and reserved flags, which qualify every reader of those registers, so the clock
gates' enables come from flip-flops and the decision drives a few dozen flip-flops in each
bank rather than every state bit of the new entry.

A request writes at the end of T1 and a completion reads at the end of T1, so a completion
reads every request issued in an earlier cycle. Requests read and set their valid bit
in T2, and pairs clear it at the end of T3. A lookup issued in the cycle after a completion
to its location reads the valid bit in the cycle in which that pair closes it, so the
closing pair is applied to the read (a bypass), and a request that opens the location in
that cycle wins over the clear. The bit is selected from the 128 in T1 and registered with
that cycle's opening and closing applied, so T2 sees only the bypass ahead of the compare. No lookup waits in the queue for another. A first version held the
location for two cycles behind every completion, which blocked the whole bank queue behind
the second completion of an M2S request (an NDR and a DRS) and lost about 6e-3 of the
lookups of such a read stream at full rate (review finding B1). The model check of the
first full pass found that a request and a completion of one location must never issue
together, and that lookups of one direction must stay in flit order. Both hold here by
queue order and by the rule that the second entry has another index.

A request that finds the valid bit set displaces the open request, which is counted in
``DISPLACED<j>``. A completion pairs only if the entry is valid, its class and tag are equal,
and its timestamp is not older than the entry's request timestamp. Timestamps are
compared by the sign of their 32-bit difference, so they may wrap. A completion older
than the open request of its identity is stale. It is counted as unmatched and leaves the
entry to the younger request. A request to an open location waits in the hold list until
the older completions of the other direction have been read, so under the traffic
conditions of the interface note a stale completion follows only from a lost lookup or a
dropped message.

Hold lists
~~~~~~~~~~

The partitions' lane queues delay one direction behind the other by up to the skew of the
interface note, so the lookups of one location can reach their bank out of tap order.
Exact pairing needs two things only: a request must not be written before an older
completion that can still close the request open at its location, and a completion must
not be read before its own request. Both can be decided only at the table, so each bank
holds a lookup where its location needs it and lets every other lookup go.

Each bank has a hold list of ``HOLD`` entries (16) beside its queue. An entry holds a bank
queue entry (62 bits, the same format) and its state: occupied, reserved (a completion
read from the queue whose outcome is not yet known), passed (the bound that it waits for
has passed its timestamp) and a 5-bit count of the cycles since then. Age bits between the entries keep the
order in which they were taken, and the oldest goes first.

Lane 3 holds the youngest timestamp field of a half-rate word, whether a record or the
partition's bound, so its bits 9:0 bound what that direction sends later. Each bank
registers them once more on clk_core for each direction, in a copy of its own
(``fdt_bound_copy``), since every entry compares them.
An entry waits for the bound of the other direction, which follows from its class and
kind (a request of class 0 or 2 and a completion of class 1 are downstream):

- a held request has passed when that bound is equal to or younger than its timestamp,
  since a completion with the same timestamp goes after it;
- a held completion has passed when that bound is younger than its timestamp, since a
  request with the same timestamp goes before it.

Timestamps are compared by the sign of the difference of bits 9:0, which orders any two
that lie less than 512 core cycles apart. A lookup reaches its bank at most the skew and
about 20 core cycles of the pipeline after its timestamp and is held at most 140 more,
and a bound lags the time by at most the skew and the pipeline, so every pair of stamps
that the hold list compares lies within about 250 core cycles. An entry is due
``DUE_DELAY`` core cycles (16) after its bound passes, counted from the first cycle in which
it is held and sees its bound passed (Sizes and margins).

The lookups of one index go in one order: by timestamp, a request before a completion on
equal stamps, and by age within a kind on equal stamps. The order is the tap's, so an
entry never waits on one that goes after it, and held entries cannot wait on each other
in a cycle. Ordering each kind by age instead let two identities of one location from the
two directions lock a bank's list (a request behind a younger request of the other
direction, which waited behind the first request's own completion).

An index is open at issue when its valid bit is set and no pair closes it in this cycle
(the bypass of T2), or when a request to it is in T1 or T2. Completions in flight that may
close it are not counted, so a request may be held when it need not be. The head leaves
the queue in every cycle:

- A request is held, taking a list entry and no port, when its index is open at issue or
  when a held or reserved entry of its index goes before it. Otherwise it is written.
- A completion is held when a held or reserved entry of its index goes before it.
  Otherwise it is read and reserves a free entry, or is read without one when none is free.
- A lookup that must be held is lost when no entry is free, and so is a completion read
  without an entry that finds no request of its identity. Both are counted in ``LOST<j>``,
  since writing the request or settling the completion would break the order that pairing
  needs.
- At most one entry is taken in a cycle, for a hold or a reservation. An entry that a
  retry leaves in the same cycle counts as free.

The entry behind the head is checked against the list as the head is. It issues with the
head when it need not wait and the retry leaves its port free: a request when its index is
not open, a completion when the head takes no entry and a place is free for its
reservation. Otherwise it stays in the queue as the next head.

One held entry is retried in a cycle. The due entries that may go are found in one cycle,
the oldest of them is chosen in the next, and it issues in the cycle after from registers,
so neither step spans the whole list and the issue does not wait for the choice. It issues
when neither the head nor the entry behind it claims its port (the entry behind the head
claims it when it is the other kind and another index, even when it must wait), and in any
case when a due entry that may go had waited ``PORT_WAIT`` core cycles (4) when it was
found. A head of
the same kind is then held in its place, and an entry behind the head of that kind stays in
the queue. The head therefore leaves the queue in every cycle, which the due delay relies
on (Sizes and margins). Entries of one index keep their order, each going
after every entry of its index that goes before it. Since a held entry never
changes, the order of two entries is fixed when the later of them is taken, from the
issue's compares of the new entry, and kept in a register per pair. A retried request is
written whatever its valid bit says and displaces what is still open, and a retried
completion is final. Either frees its entry at issue. Reserved entries are never retried.

At T2 a completion's outcome settles its reservation:

- a valid entry of its identity, not older than the request: a pair, which closes the
  location and frees the reservation;
- a valid entry of its identity, older than the request: stale, counted as unmatched and final,
  and the reservation is freed. Requests of one identity come from one direction in flit
  order, and a request waits behind a held request of its index that is not younger, so
  every request of that identity older than the completion has been written;
- otherwise a final completion is counted as unmatched, and a reserved one is not counted.
  Its entry becomes a held completion, which waits for its bound from then on.

A reservation is taken at issue and settled at T2, so it occupies its entry for two core
cycles. ``UNMATCHED<j>`` therefore counts a completion only when it is final,
``DISPLACED<j>`` a request written onto an open location after its wait, and ``LOST<j>``
the lookups lost on a full bank queue or a full hold list.

Every entry of an index that goes before a held entry is due within 13 core cycles after
it: one of the other direction is taken by the time the bound passes it plus 12, and one
of the same direction passes first. From four cycles after the last of them is due, a late
entry that may go is chosen in every cycle, and at most 15 are ahead of it. A held entry
that no other held entry of its index goes before therefore issues at most 34 core cycles
after it is due, whatever the load. Entries of one index that go one after another are
slower, since each is found ready only in the cycle after the one before it has issued, so
a chain of them is retried one every three cycles. Sixteen such entries took 50 core cycles
in the bench's chain case, which fails its 34-cycle check and is listed in the verification
note. A held completion keeps its group sequence, so the trigger orders one cycle's pairs by
it as for any other (Records by bank). It waits at most the skew (89 core cycles), the due
delay and its first cycle, and the retry (50 cycles in the chain case), and the 9-bit cycle
count of the sequence tells apart 256 core cycles.

Records by bank
~~~~~~~~~~~~~~~

A bank makes at most one pair a cycle. At the end of T3 the pair is written into the
bank's record queue (``BANK_RECORD_DEPTH`` entries, 2), beside the compare. A pair that
finds its queue full is dropped and counted in ``REC_DROP<j>``. The drain takes up to
four records a cycle from the queues, the first four non-empty queues from a pointer
that moves on by one bank each cycle, and registers them as the inputs of the record
buffer. Records of nearby cycles can therefore leave in bank order and not in order of
age. Each record carries bits 31:23 of its own completion timestamp, so the packer
applies the time-record rule to every record as before (case S6).

The trigger judges every pair in the cycle it is made. The group sequence of each
completion (an 8-bit cycle count and the 2-bit group rank) orders one cycle's pairs by
age: each pair counts the pairs of its cycle that are older, and the event count is the
link's pair count before the cycle plus that number.

Record path
-----------

Pair records go from the drain into a 36-record buffer per link, then to the packer,
which fills 512-bit words of eight records and inserts time records as the interface
note states. The capture FIFO is two ``fakeram7_256x256`` side by side on clk_half,
written in one half-rate cycle and read in the next, the slots following the /4 count.
Read words pass to a prefetch register and the ``rec<j>`` output register on clk_qtr.
``rec<j>_ready`` enables the output register directly.

Sizes by unit
~~~~~~~~~~~~~

Flip-flops and choice inputs per link, counted from the structure above, and the cells of
each unit in the kit as a synthesis that keeps the hierarchy maps them (run top-25, one
link). A choice input is one data input of a multiplexer, per bit.

==================  =============  ===================================  =======
unit                flip-flops     choice inputs per bit and width      cells
==================  =============  ===================================  =======
group stage         301            lane select 2 x 4 members x 55 bits  2,122
bank queues and     8 x 551        writes 4 x 4 columns x 62, reads     4,815 to
issue                              2 x 8 x 62 and 2 x 8 x 24, per bank  6,191 each
hold lists          8 x 1,650      takes 16 x 2 x 62, retry 16 x 62,    not run
                                   per bank                             alone
port and T1         8 x 208        none (one source each)               in the above
valid bits          8 x 130        128 per bank read, three times       8 x 1,212 (two reads)
compare             8 x 82         none                                 8 x 559
table wrappers      8 x 80         none                                 8 x 162
record queues       8 x 144        2 x 72 per bank                      in the bank
drain               295            4 outputs x 8 queues x 72            3,472
age order           60             none                                 1,575
record buffer       3,180          4 writes x 36 entries x 73           7,946 (32 entries)
packer              1,037                                               4,740
FIFO and port       1,071 + 532                                         5,159
==================  =============  ===================================  =======

The whole top synthesizes to 164,960 cells in the flat flow (run top-25), of which 32,742
are flip-flops, against 167,187 in the first full pass. Two thirds of the cells are in
the bank columns, where each bank's queue reads, column writes and valid-bit reads map to
about four cells per flip-flop. The flip-flops alone are more than half of the 60,000 cells
that sign-off allows, so the size limit cannot be met with the storage that the function
needs: the bank queues that hold the loss bound, the 1,024 valid bits, the 36-record buffer
of case S5 and the FIFO's registers of finding R1.

In the first full pass the shared conflict buffer had 16 entries with two 16 x 16 age
matrices, and its switch chose each of the 16 bank ports from 16 entries of 61 to 71 bits,
which is 16 x 16 x 71 choice inputs per link, on wires that crossed the whole link.
The bank queues hold more flip-flops (3,968 against about 1,900), but their choices are
local to one bank column, and the only link-wide wires left are the group stage's four
members of 67 bits (entry, bank and rank), which reach all eight queues.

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
pins. Hold repair puts most of its buffers on the flit inputs beside the south edge, so global
placement fills at most 70% of the 10.8 um strip along that edge, and the repair uses the
kit's hold buffers (run dec-25).

The top is a 509.76 x 254.88 um die (2:1) and routes on M2 to M7. The outline was to
shrink to 415 x 207 um with the banked tracker, but the tracker's storage keeps the top's
own area at about 26,200 um2 after synthesis (run top-25, Sizes and margins), which that die
would hold at about 90%.

- The four partitions stand in a row on the south edge at y = 4 um, ``u_dec0`` to
  ``u_dec3`` from west to east, with 12 um channels under soft blockages. The row is
  centred, so 54 um of top logic stands beside it on each side.
- Each link's capture FIFO stands at its outer end of the die, under the north edge.
  Both SRAMs face the centre (MY for link 0, R0 for link 1) with a 20 um channel between
  them, so only the outer SRAM is reached across the inner one. The record port pins
  are above the pair.
- Each link's eight tracker banks stand in one row under the north edge, from 15 um
  beside its FIFO pair to the edge of a 24 um centre zone, at a pitch of 18.3 um. Each
  bank is one column of logic (``fdt_tracker_bank``): its queue, hold list, issue, port
  registers, valid bits, compare and record queue stand on the macro's pin side and below
  it. The
  pins face the FIFO pair (R0 for link 0, MY for link 1), the way the records leave.
- The receive registers and the group stage of each link stand above its two partitions'
  ``msg_*`` pins, below the bank columns.
- The centre zone holds the clock root and the register block. The divider registers,
  their inverters and clock muxes are placed and fixed under the ``clk_core`` pin before
  global placement, and the register block's registers below them, so that neither
  follows its data.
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
candidate, since it carries that gate's enable. The dividers are tapped after the gates,
because the gates' moves shift clk_core's mean: tapped before them, clk_half ended 100 ps
ahead of clk_core (run top-26). The trunk nets near the root come in steps of about 20 ps,
so BUFx2 delay buffers in front of each divider register make up the rest, up to four
(run top-29, where the three clocks' means came within 6.4 ps of each other).

Each SRAM clock pin has a BUFx12 of its own beside the macro's edge. The buffer's input is
taken off before the tree and joined after it to the leaf net of the wrapper's input
registers, then moved to the ungated trunk net that clocks the SRAM at the mean arrival of
its clock's registers. It leaves the leaf net even when no trunk net is closer to its target:
left there, its wire slowed the leaf of a FIFO's input registers to 174.7 ps (run top-28). Joined to a shared leaf net without a buffer, a bank's read clock
arrived 263 ps after its compare registers' at SS, with a 380 ps slew (run top-14). Setup is
repaired against the built tree at SS, and hold in a session of its own at FF, because with
both corners loaded OpenSTA gives a divided clock the other corner's delay up to its divider.

Two parts of this stood open at the top while its placement overflowed (run top-20) and
are still off. The global router took the trunk rule off clock nets in congested gcells a few
at a time without end, so the top takes the rule off before global route
(``FDT_TRUNK_RULE=off``); the banked top routes globally with no overflow (run top-29), so
the rule can be tried again. Hold repair at the top is off (``TOP_HOLD_REPAIR=0``): after
top-28's tree it found 22,843 failing endpoints at FF and stood at -276.5 ps after 11,584
buffers, because the top's own sinks still spread from 560 to 914 ps at SS. The partition
keeps both.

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
- Top size. The top's planned size is 30,000 own cells: the specification's 126,000
  placed cells less four partitions of 24,081. The first full pass synthesized 167,187
  cells (run top-20). A generic synthesis put over half of one link's gates in the shared
  conflict buffer, its switch onto the bank ports and the record stage's sort, and the
  banked tracker removes those structures. In the kit's cells the banked top still comes to
  145,537 (run top-27), because its flip-flops (table of sizes by unit) map to about four
  cells each. The size limit stays open in signoff/pending.
- Top outline. The partition row is 4 x 91.37 um with three 12 um channels, 401.5 um, so
  the smallest 2:1 die around it is about 407 x 204 um, and the limits hold the die to
  86,000 um2. The core outside the partitions is then about 46,800 um2. The synthesized top
  (run top-25) has 26,230 um2 of its own cells, 28,600 um2 once its 32,742 flip-flops are
  scan flops, and its SRAMs take 15,666 um2, which is about 95% of that core. At 52% it
  needs about 85,000 um2 outside the partitions, which the 509.76 x 254.88 um die of the
  first full pass gives (128,300 um2 of core, 90,400 um2 outside the partitions). We keep
  that die, and the die-area goal stays open in signoff/pending.
- Bank queues. The sizing program of the model note runs the bank queues at full rate
  with uniformly random tags and equal shares of requests and completions. Seven entries
  lose 5.7e-7 of the lookups and eight 2.5e-8. The depth must be a multiple of four, since a
  group's four places must fall in four different write columns, so it is 8. Traffic of
  one kind (requests only or completions only) loses 2.3e-6 at 8, and a read stream whose
  every M2S request gets an NDR and a DRS loses 1.3e-5, because the second issue needs a
  request and a completion at the head. The program issues as the bank does while no
  lookup is held and no retry takes a port, and it does not model either.
- Bank record queues. Two entries per bank, drained four a cycle in rotation, drop 3.8e-7
  of the pair records at full rate in the same program. A queue counts the place that the
  drain frees in the same cycle as space, and counted before the drain two entries would
  drop 1.6e-4.
- Hold lists. A held entry must not go before any lookup of the other direction that
  goes before it. Such a lookup stands in the receive registers no later than the bound
  that passes the entry, at the latest in the same word, since a lane's bound can be
  younger than a message beside it (interface note, Message records). A lookup in the
  receive registers at core cycle t is in its bank queue by t + 3 and leaves the queue by
  t + 11, since the head leaves in every cycle and the queue holds 8, and its table write
  or read lands by t + 12. The banks see the bound a core cycle after the receive
  registers, through a copy of it in each bank, so ``DUE_DELAY`` of 16 core cycles after
  the bound passes covers that way with a few cycles to spare. A longer delay only holds
  entries longer. A retry that takes the head's port holds the head in its place, so the
  head leaves in every cycle under any load. At most one entry is taken a cycle and a
  reservation lasts two cycles, so reservations take at most two of the entries. The list
  holds 16 entries. With 8, 60 requests at two a core cycle that reuse tags whose
  completions wait behind 114 data headers of the other direction, 7 or 8 in each bank,
  lost 4 lookups a link, and a random load of 7.7 lookups per half-rate cycle, in which a
  quarter of the requests find their location open and 30% of the M2S requests get an NDR
  and a DRS, lost 151 and 133 in 20,000 core cycles (bench runs ``hold_capacity`` and
  ``bank_issue``), since completions that find no request and requests to open locations
  each hold an entry for about 20 core cycles. With 12 the random load still lost 3 and 2,
  and with 16 none. Holding every lookup of one direction for
  the whole skew at two a core cycle would take about 27 entries a bank on average. Such
  traffic finds lists full, and the lookups that cannot be held are lost and counted,
  since a full list must not break the order. The bench's listed misses ``lag_overtake``
  and ``lag_reuse`` (verification note, Misses) lose 39 to 50 of 240 transactions a link
  with one direction about 60 core cycles late at the rated rate, and none with lists of 64. The sizing program of the model note does
  not run the hold lists. Each link's hold lists hold about 13,000 flip-flops and its bound
  copies 160, two of 10 bits in each bank.
- Record buffer. The stated burst is 16 core cycles of four pairings against the packer's
  two records a cycle. The head registers take their first two records in the cycle after
  the first records are stored, and the room for a cycle's records is counted before that
  cycle's refill of the head registers. After cycle k of the burst the buffer therefore
  holds 4k - 2(k - 1) = 2k + 2 records, and cycle k + 1 stores all four only if 2k + 6
  records fit. Cycle 16 needs 36, which is nine rows of the four banks. A 17th cycle finds
  room for two records and drops two. Crediting the refill in its own cycle would put the
  packer's decision on the admission path and the row clock enables, and the drain would
  still start a cycle late, so we size the buffer instead.
- Timing margins. The partition's ports are budgeted in the timing budgets note. Inside
  each level we place to the full period less the uncertainty and the 5% derates, and we
  keep about 5% of the period for the clock tree and routing.
