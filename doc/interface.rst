Interface
=========

This note gives what is seen at the ports and registers of ``fdt_top`` and of its
partition ``fdt_dec``, fully enough to verify from. Times are in core cycles of
``clk_core`` (888.9 ps) unless a clock is named. Bit 0 is the least significant bit.

Top ports
---------

=================  ====  =====  =========  ==============================================
port               dir   width  clock      meaning
=================  ====  =====  =========  ==============================================
clk_core           in    1      -          core clock from the chip PLL, 1,125 MHz
div_sync           in    1      clk_core   divider alignment strobe, honoured only in core reset
core_rst_n         in    1      async      core family reset, active low
pclk               in    1      -          APB clock, 100 MHz, asynchronous to clk_core
presetn            in    1      async      APB reset, active low
flit<k>_valid      in    1      clk_core   beat valid on flit port k (k = 0 to 3)
flit<k>_data       in    512    clk_core   beat data, four 128-bit slots
flit<k>_sb         in    16     clk_core   beat sideband
rec<j>_valid       out   1      clk_qtr    record word valid on record port j (j = 0, 1)
rec<j>_data        out   512    clk_qtr    record word, eight 64-bit records
rec<j>_ready       in    1      clk_qtr    consumer accepts the word
trig_out           out   2      clk_core   latency trigger per link, a level
qtr_phase          out   1      clk_core   high in the core cycle that ends on a rising clk_qtr edge
apb_psel           in    1      pclk       APB3 select
apb_penable        in    1      pclk       APB3 enable
apb_pwrite         in    1      pclk       APB3 write
apb_paddr          in    12     pclk       byte address, bits 1:0 ignored
apb_pwdata         in    32     pclk       write data
apb_prdata         out   32     pclk       read data
apb_pready         out   1      pclk       APB3 ready
apb_pslverr        out   1      pclk       APB3 error
test_mode          in    1      static     1 in scan modes, bypasses the dividers
scan_en            in    1      static     scan shift enable, also the clock gates' test enable
scan_in            in    23     clk_core   scan chain inputs
scan_out           out   23     clk_core   scan chain outputs
=================  ====  =====  =========  ==============================================

Flit port k feeds partition ``u_dec<k>``. Port 0 is link 0 downstream (H2D and M2S),
port 1 link 0 upstream (D2H and S2M), port 2 link 1 downstream, port 3 link 1 upstream.
Scan chains 4k to 4k+3 are the four chains of ``u_dec<k>``, chains 16 to 21 are the
top's core family chains and chain 22 is the top's pclk chain. The scan ports stand in
the RTL with ``scan_out`` tied low; the chains are stitched in the layout.

Partition ports
---------------

=================  ====  =====  =========  ==============================================
port               dir   width  clock      meaning
=================  ====  =====  =========  ==============================================
clk_core           in    1      -          core clock
core_rst_n         in    1      async      core family reset, active low
div_sync           in    1      clk_core   strobe, already registered once by the top
flit_valid         in    1      clk_core   beat valid
flit_data          in    512    clk_core   beat data
flit_sb            in    16     clk_core   beat sideband
msg_valid          out   4      clk_half   lane valid
msg_data           out   512    clk_half   four 128-bit message records
half_phase         out   1      clk_core   high in the core cycle that ends on a rising clk_half edge
cfg_enable         in    1      clk_core   accept the beat sampled on the same edge (0: dropped and counted)
cfg_stat_sel       in    4      clk_core   statistics counter selected onto ``stat_data``
stat_data          out   32     clk_core   selected counter, two cycles after ``cfg_stat_sel``
test_mode          in    1      static     bypasses the /2 divider
scan_en            in    1      static     scan shift enable and clock gate test enable
scan_in            in    4      clk_core   scan chain inputs
scan_out           out   4      clk_core   scan chain outputs, tied low in the RTL
=================  ====  =====  =========  ==============================================

Every partition port is registered at the boundary, and every output comes straight
from a register. ``msg_*`` are launched by ``clk_half`` registers.

Flit beats
----------

A beat is accepted in every cycle in which ``flit_valid`` is 1. There is no ready. Up to
seven idle cycles between the beats of a 256-byte flit keep the flit open.
``flit_data[128*s+127:128*s]`` is slot s (s = 0 to 3). The sideband is:

========  ==========  ===================================================
bits      field       meaning
========  ==========  ===================================================
0         first       first beat of a flit
1         size        0: 68-byte flit (one beat), 1: 256-byte flit (four beats), read from the first beat only
3:2       beat        beat number within a 256-byte flit, 0 for a 68-byte flit
5:4       protocol    1: CXL.cache/mem, 0, 2 and 3: other (counted, not decoded), read from every beat
15:6      reserved    ignored
========  ==========  ===================================================

Slot 0 of the first beat is the header slot. Every other slot of the flit is a generic
slot: three in a 68-byte flit, fifteen in a 256-byte flit (beat b, slot s is generic
slot 4b+s). The header slot is:

==========  ==========  =================================================
bits        field       meaning
==========  ==========  =================================================
59:0        layout      4-bit layout code of generic slot g at bits 4g-1:4g-4 (g = 1 to 15)
99:60       credit      8-bit credit return for channels 0 to 4, channel c at 60+8c
127:100     reserved    ignored
==========  ==========  =================================================

A 68-byte flit has generic slots 1 to 3 only, and the header's layout fields for slots 4
to 15 are ignored. A first beat must carry beat number 0. A beat that is not the expected
one is dropped and counted as a framing error, and the open flit is closed. Such beats
are a beat with ``first`` 0 while no 256-byte flit is open, a beat of a 256-byte flit
whose beat number does not follow 1, 2, 3, and a first beat while a 256-byte flit is
open. A beat dropped because ``cfg_enable`` is 0 also closes the open flit.

An open 256-byte flit is also closed without a beat in two cases:

- in every core cycle in which the registered ``cfg_enable`` is 0, which is not counted;
- in the eighth consecutive core cycle without a beat (``FLIT_GAP`` = 8), which is counted
  as one framing error in counter 6. Every beat restarts the count.

When the registered ``cfg_enable`` is 0 in that eighth cycle, the first case applies and
the closure is not counted.

A later beat of a flit closed this way has ``first`` 0 while no 256-byte flit is open, so
it is dropped and counted as above. Framing
applies to every protocol, and a dropped beat is counted in counter 6 alone. A beat of
another protocol that is not dropped is counted in counter 7 only, not in counters 0
and 1, and its slots carry no messages. Every beat is counted by its own protocol
field, and the slots of a continuation beat are decoded only when it and its first beat
both carry CXL.cache/mem.

Slot layouts
------------

A generic slot carries up to four messages of 32, 64 or 96 bits at 32-bit offsets.

====  ===============================  ========
code  messages (size at offset)        count
====  ===============================  ========
0     data slot, no message            0
1     32@0 32@32 32@64 32@96           4
2     64@0 64@64                       2
3     64@0 32@64 32@96                 3
4     32@0 32@32 64@64                 3
5     96@0                             1
6     96@0 32@96                       2
7     32@0 96@32                       2
8     32@0 32@32 32@64                 3
9     32@0 32@32                       2
10    32@0                             1
11    64@0                             1
12    64@0 32@64                       2
13    reserved: slot discarded         0
14    reserved: slot discarded         0
15    reserved: slot discarded         0
====  ===============================  ========

A slot with a reserved code is discarded and counted as a format error. Every message
begins with the same fields:

======  ========  ====================================================
bits    field     meaning
======  ========  ====================================================
2:0     channel   0: Req, 1: Rsp, 2: Data header, 3: Mem request or NDR, 4: Mem RwD or DRS, 5 to 7: unknown
6:3     opcode    message opcode, passed through
22:7    tag       16-bit tag (CXL.mem Tag; CQID or UQID in bits 11:0 for CXL.cache)
rest    payload   passed through
======  ========  ====================================================

The messages of a flit leave the partition in flit order: generic slot order, then
offset order within a slot.

Message records
---------------

Each lane of ``msg_data`` carries one 128-bit message record:
``msg_data[128*l+127:128*l]`` for lane l.

=======  ==========  ==================================================
bits     field       meaning
=======  ==========  ==================================================
95:0     message     the message's bits, zero-extended from 32 or 64 bits
127:96   timestamp   ingress timestamp of the message's flit
=======  ==========  ==================================================

The timestamp is a 32-bit count of core cycles, cleared by an honoured ``div_sync`` and
taken when the first beat of the flit is registered at the input. Counting core edges
from the one at which the partition's strobe register takes the honoured strobe (edge 0),
a flit whose first beat is registered at the input on edge k gets timestamp k - 1. The
four partitions take the strobe on the same edge, so their counters read alike in every
cycle.

In each half-rate cycle the partition presents up to four records. Lanes 0 and 1 hold
the two messages compacted in the first of the two core cycles, lanes 2 and 3 those of
the second, and lanes in ascending order are in flit order. A core cycle with a single
message places it on lane 0 (first core cycle) or lane 2 (second). ``msg_valid[l]`` marks a
lane that holds a record.

A lane without a record has bits 95:0 of 0 and carries the partition's bound in its
timestamp field: no message that the partition sends in a later half-rate cycle has an
older timestamp. The bound is taken on the core edge that ends the lane's core cycle,
after its messages are chosen, so they are not in it and it can be younger than a message
beside it. It is the timestamp of the first of these that holds anything, from the output
side:

- the oldest slot left in the lane queues;
- a message slot on its way to the lane queues, or an accepted beat ahead of the header
  decode (after that only its slots that carry messages count);
- a 256-byte flit open at the input whose header gives any of generic slots 4 to 15 a
  nonzero layout code, reserved codes included, until the flit closes (its last beat, a
  framing drop, ``cfg_enable`` 0 or the eighth idle cycle);
- the timestamp that a first beat registered at the input on that edge gets.

Lanes 0 and 1 therefore carry the bound taken at the end of the first core cycle of the
half-rate cycle, and lanes 2 and 3 the one taken at the end of the second. Slots dropped on
a full lane queue and beats dropped for framing, ``cfg_enable`` 0 or another protocol can
only make the bound older than it needs to be. A partition that holds nothing, whether
idle, disabled or taking 68-byte flits without messages, has a bound that advances by two
in every half-rate cycle.

Partition order and rate
------------------------

The partition sends at most two messages per core cycle. Slots that carry messages are
written to the four lane queues in rotation, so the heads of the four queues are always
the four oldest queued slots and two messages can be sent in every cycle while any are
queued. A slot that finds its queue full is dropped and its messages are counted as
dropped. Each queue holds ``LANE_QUEUE_DEPTH`` slots (8). A slot is dropped when the
slots written before it, less those popped before the core cycle in which it reaches
the queues, number ``4 * LANE_QUEUE_DEPTH``, so a slot popped in that same cycle makes
no room for it. Counted this way, a burst of up to ``4 * LANE_QUEUE_DEPTH`` message
slots beyond the drain is absorbed without loss.

Pairing at the top
------------------

Each link pairs its downstream partition's messages with its upstream partition's.

==========  ========================================  ======================================  =========
class       request                                   completion                              tag bits
==========  ========================================  ======================================  =========
0 (mem)     downstream channel 3 or 4 (M2S Req/RwD)   upstream channel 3 or 4 (S2M NDR/DRS)   15:0
1 (D2H)     upstream channel 0 (D2H Req)              downstream channel 1 (H2D Rsp)          11:0
2 (snoop)   downstream channel 0 (H2D Req)            upstream channel 1 (D2H Rsp)            11:0
==========  ========================================  ======================================  =========

Channel 2 (data headers) and channels 5 to 7 are counted and not paired. For classes 1
and 2, tag bits 15:12 are ignored (treated as 0). The identity of a transaction is its
class and tag, and it has one location, an entry in one of the link's eight banks
(plan, Top ``fdt_top`` and the tag tracker). A location holds one open request.

Lookups reach the banks in flit order within each direction and in order of arrival
between the directions. In each core cycle the tracker takes two lanes of each
direction's receive word, lanes 0 and 1 in the first core cycle of the half-rate cycle and
lanes 2 and 3 in the second, and merges them at their heads: the older timestamp first,
on equal timestamps a request first, otherwise the downstream lookup first. The order
between the directions that pairing needs is kept per location by a hold list in each
bank.

- Each bank keeps its lookups in a queue of 8 in arrival order. In each core cycle the
  head leaves before the cycle's lookups are written, and the entry behind the head counts
  as staying even when it issues too, so a lookup is lost and counted in ``LOST<j>`` when
  the entries that stay and the lookups ahead of it in its group to the same bank already
  number 8. Lookups to other banks are not affected.
- The lookups to one location go in one order: by timestamp, a request before a
  completion on equal timestamps, and in arrival order within a kind on equal timestamps.
- A request to a closed location writes its entry at once. It is held instead when its
  location is open (the entry is valid, or a request to it is still being written), or
  when a lookup to its location that goes before it is held or waits for the outcome of
  its read.
- A completion reads its location at once. It is held instead when a lookup to its
  location that goes before it is held or waits for the outcome of its read.
- A completion whose identity matches the open entry, and whose timestamp is not older
  than the entry's request timestamp, is paired: it closes the entry and makes a pair
  record. A completion that finds an entry of its identity whose request is younger than
  itself is stale, counted as unmatched, and leaves the entry unchanged. A completion that
  finds no open entry or an entry of another identity stays in the hold list, where it took
  a place when it read, and reads again when it is due. A completion read from the hold
  list is final: it pairs, or it is counted as unmatched and leaves the entry unchanged.
- A held request is due 16 core cycles (the due delay) after the other direction's bound
  reaches its timestamp (equal or younger), and a held completion the due delay after that
  bound passes its timestamp (younger). The due delay counts from the first core cycle in
  which the lookup is held (a completion once its read has found no pair) and sees its bound
  passed. The tracker reads each direction's bound in lane 3's timestamp field of its
  receive word, which no later message of that direction is older than, whether or not the
  lane holds a record.
- At most one due lookup leaves the hold list in a core cycle: of the due lookups that may
  go two core cycles before, the oldest that is still held. It leaves on its port when
  neither the lookup at the head of its bank queue nor the one behind it, when that one is
  the other kind and another index, is of its kind, whether or not that one may go, and in
  any case when a due
  lookup that may go had waited 4 core cycles two core cycles before. A lookup at the head
  of the queue that would use the port is then held. A due lookup never goes ahead of a
  held lookup of its location that holds it back by the rules above. A due request writes
  its entry whatever it finds, and a due completion reads its location.
- A request written over an open entry of another identity, or of an older request of the
  same identity, displaces that request, which is counted in ``DISPLACED<j>``.
- The hold list's 16 places hold held lookups and the completions that wait for the outcome
  of their read, and a place that a due lookup leaves is free in the same cycle. A lookup
  that must be held when no place is free is lost. A completion that reads when no place
  is free pairs, or is counted as unmatched when it finds a younger request of its
  identity, and is lost otherwise. Both losses are counted in ``LOST<j>``.
- The hold rules compare timestamps by the sign of the difference of their bits 9:0,
  which orders any two that lie less than 512 core cycles apart. The lookups and bounds
  that they compare lie within about 250 core cycles of each other.
- Latency is the completion's timestamp minus the request's, saturated at 65,535.
- A second completion of one request (an NDR and a DRS of one M2S Req) finds the entry
  closed and is counted as unmatched when it is final.

A completion whose request is open therefore pairs at its first read, and a request to a
closed location is written at once, whatever the other direction carries. Only lookups
that meet an older lookup of their location from the other direction, or that can still
meet one, wait.

Pairing is exact, with the outcomes of a merge of both directions by timestamp in which a
request goes before a completion of the same timestamp, while:

- a tag is reused no earlier than one core cycle after its completion's timestamp, and a
  completion's timestamp is not older than its own request's. Both hold for traffic seen
  at a tap;
- no location is shared by two identities at once;
- no lookup is lost (``LOST<j>``) and no message is dropped in the partitions (statistics
  counters 3 and 4).

A lost completion leaves its request open, and the next completion of that identity can
pair with it and report a latency that is too long.

Two identities at one location (a collision) leave one order free. A completion pairs the
open request of its identity at its first read, even when a request of the other identity
with an older timestamp than the completion is still to come. A merge by timestamp would
have let that request displace the open one first and counted the completion as
unmatched. The tracker makes the pair.

A lookup is held for as long as the other direction may still send a message that goes
before it. This skew is up to 68 core cycles (61 ns) at ``LANE_QUEUE_DEPTH`` 8: 64 for
four full lane queues, three for the beats of a 256-byte flit and one for the half-rate
packing. Each idle cycle between the first and the last beat of a 256-byte flit adds one
core cycle to it, since the later beats carry the first beat's timestamp. The eighth idle
cycle closes the flit, so the three gaps of one flit add at most 21 core cycles and the
skew is at most 89 core cycles (79 ns). A port that stops inside a flit holds the bound
for eight core cycles at most. A held lookup that no other held lookup of its location goes
before leaves the hold list at most 34 core cycles after it is due, whatever the load, so it
waits at most the skew, the due delay and 35 core cycles. Lookups of one location that go
one after another leave one every three core cycles, and sixteen of them took 50 core cycles
after they were due.

Records
-------

A record is 64 bits. ``rec<j>_data[64*r+63:64*r]`` is record r of a word (r = 0 to 7),
and record 0 was stored first. Pair records are stored by bank: the pairs of one bank
leave in the order they were made, and pairs of different banks made within 5 core
cycles of each other may leave in either order. The time field of each record is its own
completion's timestamp, so a reader that needs age order sorts by it.

=======  ===========  ====================================================
bits     field        pair record (type 0)
=======  ===========  ====================================================
1:0      type         0 pair, 1 time, 2 unused, 3 fill
3:2      class        pairing class
4        direction    direction of the completion, 0 downstream, 1 upstream
8:5      opcode       opcode of the request
24:9     tag          tag of the transaction
40:25    latency      core cycles, saturated at 65,535
63:41    time         bits 22:0 of the completion's timestamp
=======  ===========  ====================================================

A time record (type 1) holds in bits 63:32 the full 32-bit completion timestamp of the
pair record that follows it, and zeros elsewhere. A fill record (type 3) is all zeros
except its type. The reader keeps bits 31:23 of the last time record and takes them as
the upper bits of every later pair record. Before it stores a pair record whose timestamp
bits 31:23 differ from those of the last time record written, the packer writes a time
record. If either does not fit, both are dropped and counted. After a core reset and
after any drop, the next stored pair record is preceded by a time record.

A time record always shares a word with the pair record that follows it. When only the
last record of a word is free, it is filled with a fill record and the pair goes to the
next word, so fill records can stand inside a stream and not only at its end.

Each bank keeps up to two pair records in a queue of its own, and a record taken by the
drain in the cycle in which a pair is made frees its place for that pair. The eight queues drain
four records a core cycle, taken in rotation, into a 36-record buffer ahead of the packer.
The packer holds two more in its input registers. A burst of four pairings in each of 16
consecutive core cycles is stored without loss when it finds the buffer and the packer's
input registers empty and the packer takes two records in every cycle of it. The packer
does so while no time record is due, its current word holds an even number of records
and the capture FIFO has room. A 17th such cycle drops two records, and each further
cycle two more. A record that finds its bank queue or this buffer full is dropped and
counted. The packer writes a word when it holds eight records, or when it
holds at least one and no record has arrived for 16 core cycles (the word is then padded
with fill records). The capture FIFO holds 256 words. A word that finds it full is
dropped, and its pair records are counted as dropped.

Record port
-----------

``rec<j>_valid`` and ``rec<j>_data`` change only on rising edges of ``clk_qtr``. A word
is transferred at a rising edge of ``clk_qtr`` at which ``rec<j>_valid`` and
``rec<j>_ready`` are both 1. With ready held at 1 the port delivers one word in every
clk_qtr cycle while the FIFO has words. Words leave in the order they were written, and
none is repeated or lost by a change of ready.

Latency trigger
---------------

Each link compares the latency of every pair record with ``TRIG_THRESH<j>``. When
``CTRL.trig_enable[j]`` is 1, ``trig_out[j]`` is 0 and a latency is at least the
threshold, ``trig_out[j]`` rises, and ``EVENT_TIME<j>`` and ``EVENT_COUNT<j>`` take the
pair's completion timestamp and the link's pair count before this pair: the pairs made in
earlier core cycles, plus the pairs made in the same core cycle whose lookups reached the
tracker earlier. When several pairs of one core cycle reach the threshold, the one whose
lookup reached the tracker first sets both registers. A core reset clears both to 0. ``trig_out[j]`` stays 1 until software writes 1 to ``TRIG_CLEAR`` bit j. From
the cycle in which a beat is registered at the flit port's input register to the cycle
in which ``trig_out`` rises, without contention, at most 20 core cycles pass. Without
contention means that nothing competes with the completion for its own queues, group and
bank: none of its own partition's messages is queued ahead of it, and no other lookup to
its bank is queued, held or in the bank's pipeline. Such a completion, with its request
open, pairs at its first read (Pairing at the top).

Registers
---------

The register block is an APB3 slave on ``pclk``. Every access takes at least one wait
state. Addresses 0x000 to 0x00C are held on the pclk side. All others belong to the
core family, and reads from 0x014 up pass a request and acknowledge handshake, in which
``apb_pready`` rises at most 7 core cycles and 3 pclk cycles after the first pclk edge
that samples ``apb_penable`` high (four wait states at the rated clocks). A write to a
read-only register completes without error and changes nothing. Bits that the table
does not list read 0, and writes to them are ignored. An access to an address that is
not listed completes with ``apb_pslverr`` 1. Counters are 32 bits and wrap.

While the core family is in reset, an access to an address from 0x010 up completes at
once with ``apb_pslverr`` 1 and read data 0. The register block sees a core reset begin
up to one core cycle and two pclk cycles after ``core_rst_n`` falls, and end up to three
core cycles and two pclk cycles after it rises. An access in either window is judged as
before the change, so a TRIG_CLEAR write just after ``core_rst_n`` falls can complete
without error and do nothing.

=======  ===============  ======  ===========================================================
addr     name             access  contents
=======  ===============  ======  ===========================================================
0x000    ID               RO      0x0FD7_0100
0x004    CTRL             RW      3:0 dec_enable per partition, 5:4 trig_enable per link (reset 0x0F)
0x008    TRIG_THRESH0     RW      15:0 latency threshold of link 0 (reset 0xFFFF)
0x00C    TRIG_THRESH1     RW      15:0 latency threshold of link 1 (reset 0xFFFF)
0x010    TRIG_CLEAR       WO      1:0 write 1 to clear ``trig_out[j]``, reads 0
0x014    STATUS           RO      1:0 trig_out, 2 half-phase mismatch (sticky, cleared by core reset)
0x020    EVENT_TIME0      RO      timestamp saved by the trigger of link 0
0x024    EVENT_COUNT0     RO      pair count saved by the trigger of link 0
0x028    EVENT_TIME1      RO      timestamp saved by the trigger of link 1
0x02C    EVENT_COUNT1     RO      pair count saved by the trigger of link 1
0x040    PAIRS<j>         RO      pair records made (0x040 link 0, 0x044 link 1)
0x048    UNMATCHED<j>     RO      completions counted as unmatched (0x048, 0x04C)
0x050    DISPLACED<j>     RO      open requests displaced by a later request (0x050, 0x054)
0x058    LOST<j>          RO      lookups lost on a full bank queue or hold list (0x058, 0x05C)
0x060    REC_DROP<j>      RO      pair records dropped before the record port (0x060, 0x064)
0x068    UNPAIRED<j>      RO      channel 2 and 5 to 7 messages seen (0x068, 0x06C)
0x100    DEC<k>_STAT<n>   RO      partition k counter n at 0x100 + 0x40*k + 4*n, n as below
=======  ===============  ======  ===========================================================

Partition counters, selected by ``cfg_stat_sel``:

===  ===============================================================================================================
n    counter
===  ===============================================================================================================
0    flits accepted (first beats)
1    beats accepted
2    messages sent to the top
3    slots dropped on a full lane queue
4    messages dropped on a full lane queue
5    slots discarded for a reserved layout code
6    beats dropped for framing errors or ``cfg_enable`` 0, of any protocol, and flits closed after eight idle cycles
7    beats of other protocols, not dropped
8    channel 0 credit balance (returned minus sent, 16 bits signed, sign-extended)
9    channel 1 credit balance
10   channel 2 credit balance
11   channel 3 credit balance
12   channel 4 credit balance
13   to 15 read 0
===  ===============================================================================================================

A message is counted as sent on its channel when it is compacted, and credits are
counted as returned when the header slot is decoded.

Configuration crossing
----------------------

Writes to CTRL and TRIG_THRESH<j> take effect in the core family within 8 core cycles
and 3 pclk cycles after the APB access ends. When either reset domain leaves reset the
whole held configuration is sent across once more, so the core family always runs with
the values that APB reads back. A write to TRIG_CLEAR is sent as a command and acts
once, within the same bound. Accesses to the same register in back-to-back APB cycles
are all applied in order.

Resets
------

========  ===============================================================================
domain    while in reset
========  ===============================================================================
core      flit beats are dropped and not counted, ``msg_valid`` and ``rec<j>_valid`` are 0,
          ``trig_out`` is 0, the partition counters and the link counters (PAIRS<j> to
          UNPAIRED<j>) restart from 0, the tracker's entries are closed, the FIFOs are
          empty, and core-family APB accesses end with ``apb_pslverr``. The timestamps
          have no reset and keep counting unless a strobe is honoured.
APB       ``apb_pready`` is 0 and no access is taken; the core family keeps running with
          its last configuration until the reset configuration is sent at release
========  ===============================================================================

After ``core_rst_n`` falls, ``trig_out`` is 0 from the second core edge, ``msg_valid``
from the second rising clk_half edge and ``rec<j>_valid`` from the second rising clk_qtr
edge, and a record word can still be transferred at the first two clk_qtr edges. After
``presetn`` falls, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0 from the
first pclk edge. A core reset that ends while the APB domain is still in reset leaves
the core family with the reset configuration until the resend at the APB release.

The first beat in the first cycle after ``core_rst_n`` has risen and been synchronized
(two core cycles) is captured. An APB access that starts in the first pclk cycle after
``presetn`` has been synchronized is taken.

Order and collisions
--------------------

================================================  =================================================
case                                              outcome
================================================  =================================================
two lookups to one bank port in one core cycle    the older goes first, the other waits in its bank queue
a due held lookup and a lookup in its bank queue  the queue's lookup goes first, then after 4 core
for one port                                      cycles the held one, and the queue's lookup is held
completion reaches its bank before its request    held, read again when due, and paired
request reuses an identity before the previous    held until due, the previous completion pairs first,
completion reaches its bank                       nothing is counted as displaced or unmatched
request reuses an identity one cycle after its    the request is not counted as displaced, and the entry
completion                                        stays open for the new request
completion older than the open request            counted as unmatched, entry unchanged (a stale completion)
lookup to be held while its hold list is full     lost and counted in ``LOST<j>``
two identities at one location (a collision)      order free: a completion pairs the open request of its
                                                  identity, though an older request of the other identity
                                                  may still be to come
trigger condition while ``trig_out`` is 1         ignored, event registers unchanged
TRIG_CLEAR and a new trigger in one cycle         the clear acts first and the trigger fires
bank record queue or record buffer full           record dropped and counted, the tracker does not wait
capture FIFO full                                 word dropped and its pair records counted
``div_sync`` outside core reset                   ignored
statistics read while the counter moves           the value of one cycle, no torn read
================================================  =================================================
