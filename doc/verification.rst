Verification
============

Two self-checking benches run on the RTL under ``signoff``. The top bench
(``tb/fdt_tb.sv``) drives all four flit ports, the record ports and APB, and holds every
output to the reference model in ``tb/fdt_ref_model.sv``. The partition bench
(``tb/fdt_dec_tb.sv``) drives one ``fdt_dec`` and compares every lane of ``msg_data``
with the same model's partition class. Both hold ``test_mode`` and ``scan_en`` at 0 from
time 0 in every run, which is the functional mode that ``[[inserted]]`` states for the
netlists. In the top bench they are constant nets, so no run can drive them otherwise.
Our own Icarus runs cover what the command does not measure: unknown outputs after reset,
the six dividers and scan shift.

Top bench
---------

The top bench takes the records at the record ports and the counters over APB, so it
judges the partitions only through pairing. Its model follows each bank queue and each
bank record queue cycle by cycle, with the drain in all eight phases of its rotation.
Each core cycle's lookups enter the model's group in arrival order, each direction in flit
order and the two merged by timestamp (the older first, on equal timestamps a request first,
otherwise downstream first). Each bank's hold list of sixteen entries follows the tracker's
rules cycle by cycle: holds and reservations at issue, one entry a cycle, the entry behind
the head beside it whatever the list holds, the retry's choice over two cycles with the
late retry that takes its port, and the outcome at T2. The model keeps each list in the order its entries were taken, and the bench
follows beside it the entry number that the design gives each lookup (the lowest free
one), so a case can check which entries its lookups take. The bound each bank sees is
derived from the partition model. It is the lane 3 timestamp field of the direction's
half-rate word, which holds the word's last record, or else the compactor's bound in the
next cycle: the oldest message held between the beat register and its choice, an accepted
beat in the beat register, an open 256-byte flit whose header gives later slots a code, or
the counter. The model is exact for the cycle in which
each pair is made. In a debug build with probes on the tracker's pair outputs (not
committed), all 43,937 pairs of the twelve runs at commit e8e5634 were made exactly eight
core cycles after the model's issue cycle, so the bank record order, record queue drops and
event counts are predicted exactly. Every expected pair
record must arrive exactly once with all 64 bits, the records of one bank in the order the
bank made them; records of different banks may pass each other only within 8 issue cycles,
which is the bench's reading of the interface's "within a few core cycles" (the drain can
reorder by about 5, and the runs showed at most 3). It has twelve runs, the most the
command allows, so five of them hold several tests (``+test=A,B`` runs A and then B in one
simulation). The twelve took 18.5 s together in the command's build at commit 0c3e076 on a
shared machine, against 12.7 s at commit 4813285 before the burst and order tests. With
``order_backlog`` (commit 4266e68) they took 35.4 s on a machine loaded with other runs,
3.7 s of it in the run that holds the order tests. With the hold lists and the tests
``rate_behind_burst``, ``trigger_behind_flit`` and ``hold_lists`` (commit e8e5634) they took
20.3 s together, 2.6 s of it in the run that holds the order tests. With the entry cases of
``hold_lists`` (commit b3a3f2f) they took 38.9 s together on a machine loaded with other
runs, 10.7 s of it in ``tracker,hold_lists``, against 19.5 s and 4.0 s at commit 4131860
on the same day with less load. That run grew from 75,137 to 118,583 core cycles. With the
entry cases over all sixteen entries (commit c58214d, our Verilator build with the command's
options, one run at a time on a machine loaded with other runs) the twelve took 110.3 s
together: 34.3 s in ``tracker,hold_lists`` (146,882 core cycles) against 29.3 s (131,206)
for that line at commit 35396fb on the same machine within the hour, 14.3 s in
``apb,hold_capacity,bank_issue`` and 18.6 s in ``limits``. The lines this change leaves alone
took 76.0 s of the total, so on that machine the bench was far above the command's 40 s
before the change as well, and the change adds 5.0 s. ``signoff run signoff/fdt_top.toml
--only design,bench`` at commit ff2d61d (the same bench) passed all twelve runs in its own
build, which took 81 s in all, 22.7 s in ``tracker,hold_lists`` and 11.3 s in
``apb,hold_capacity,bank_issue``, and noted that over 40 s slows gate-level runs and mutants.
With ``hold_order`` and ``hold_due`` (commit 9562a23) ``signoff run signoff/fdt_top.toml
--only lock,design,bench`` passed all twelve runs, which took 99 s in all: 8.4 s in
``bursts,hold_order`` (48,965 core cycles, against 14,833 for ``bursts`` alone) and 7.1 s in
``div_sync,hold_due`` (40,700 against 12,175). In our own build, four runs at a time, those
two lines went from 4.2 s to 10.5 s and from 2.7 s to 8.6 s.

===================  ==========================================================================
run                  what it checks
===================  ==========================================================================
workload             full ingress on all four ports, ``FIGURE ingress_gbps`` and
                     ``FIGURE lookups_per_half_cycle``
latency              flit beat to ``trig_out`` without contention, event registers, a trigger
                     condition while ``trig_out`` is high, the packer's 16-cycle wait
trigger_behind_flit  a completion alone on its port while the other port of the link sends a
                     256-byte flit with four data headers in generic slot 15 and data in every
                     other slot, its first beat one cycle ahead of the completion or in the
                     same cycle, its later beats 0, 1 or 7 idle cycles apart, at both clk_half
                     phases, for every class on both links, and the same with the other port
                     idle: ``trig_out`` within 20 core cycles of the completion's beat (run
                     after latency)
resets               each reset domain alone in traffic, configuration written in core reset
                     after an odd and an even number of writes since the previous release,
                     an access in the first cycle after release
record_port          ready high, random and low, one word per clk_qtr cycle, capture FIFO drops
div_sync             strobes in traffic at every /4 phase, a strobe in core reset
bursts               lane queue depth and overflow on every port, with 68-byte flits of three and
                     of two dense slots that lose several slots in one cycle, and a burst that
                     fills the four lane queues to exactly ``4 * LANE_QUEUE_DEPTH`` slots in
                     both compactor timings without loss, then one slot more that loses
                     exactly one
tracker              random tags at full rate and the collisions of one identity, a reuse
                     behind its held completion in every bank, a request behind another
                     completion in its flit whose own completion is ahead of it in the group
                     and pairs at its retry (review finding B12), and a request held 55 core
                     cycles behind its completion by full lane queues
hold_lists           in every bank of both links: a completion kept in the queue while the
                     head takes the cycle's entry, a waiting request behind a completion, a
                     completion behind a held one of its tag, a completion due before the held
                     request of its location with two identities on that location, requests
                     of those two identities from the two directions reaching the bank out of
                     timestamp order, a stale completion, and eight completions with no
                     request that fill the list and a ninth behind one of them, which is
                     lost; each case gives exact counts, and the model must take the path the
                     case is written for (run after tracker). The entry cases below
                     follow in each bank.
                     Each checks the entries its lookups take, and every pair record of the
                     case must arrive before the next case starts
second completion    an NDR overtakes its request behind 24 dense slots and keeps entry 0, 1, 2
                     or 3, and the DRS, which comes once the request is written, must wait
                     behind it: the NDR pairs at its retry and the DRS is unmatched
completion first     a completion that finds another identity open keeps entry q while its
                     request waits for the open location in entry p, for all twelve pairs of
                     entries 0 to 3 and for q, p of 2, 7 and 7, 6: the completion is due
                     first, the request goes first and displaces the open one, then the
                     completion pairs
due while busy       four completions that overtook their requests keep entries 0 to 3 and
                     become due in one cycle, in which three requests keep the bank's write
                     port busy: they take the free read port one a cycle from two cycles
                     after their due cycle, in age order, ahead of a later pair of the bank
due, read busy       the same four, while completions of ten open requests keep the read port
                     busy from the cycle before their due cycle: each is retried 6 to 9 cycles
                     after it is due, a completion at the head is held in its place, and all
                     14 pairs are made
stale entries        a tag reused twice while its first completion waits behind 24 dense
                     slots, with the two reuses in eight pairs of entries: a lookup that
                     leaves the list leaves its contents in its entry, and no later lookup of
                     the tag waits for them
order in halves      eight completions that overtake their requests keep entries 0 to 7, or
                     8 to 15 behind eight completions with no request that leave before the
                     requests come, and the requests, waiting for another identity open at
                     their locations, take the other half. Eight requests to other locations
                     keep the write port busy from the first request's due cycle, so each
                     completion, older in the list and due first, must wait for its request
                     by the order term written at the request's take
equal stamps         a class 1 request and a class 0 request to each of eight locations with
                     equal stamps, one from the idle upstream port and one from behind 24
                     dense slots, both waiting for a third identity: the class 1 request,
                     taken first into one half, goes first, and the class 0 request in the
                     other half stays open and pairs
request in halves    eight requests waiting for another identity in one half, and their
                     completions from behind 24 dense slots waiting behind them in the other
                     half: each request goes first, and its completion pairs
capture_burst16      64 requests opened ahead on each link, then 16 core cycles of four
                     pairings a cycle in four banks with ready held high, started with a
                     half-rate word at both phases of clk_qtr that allow it and at four of
                     the drain: all 64 pair records delivered, ``REC_DROP<j>`` 0
capture_burst        the record buffer, full and overflowing (run after capture_burst16); a
                     record lost at a bank record queue in the 12-cycle burst of random tags
                     must be one that a phase of the drain loses
apb                  register map, errors, framing, other protocols, reserved layouts, each
                     partition disabled, then every core-family register read again with
                     clk_core at 4 ns
hold_capacity        on both links, six class 0 tags at indexes 24 to 29 of bank 3: R1 long
                     before, C1 as the last six of 120 messages in two 256-byte flits upstream
                     from cycle 0, R2 one a flit every four cycles from cycle 8 and C2 later,
                     then 60 tags over all banks with R2 two a flit in every cycle: every
                     transaction pairs (``PAIRS`` +12 and +120). Six requests in bank 3 one in
                     four cycles behind 120 data headers on their port, each NDR or DRS two
                     cycles later on the idle port, then three draws of 24 random tags at one
                     in two cycles: every transaction pairs, and a sweep finds no request
                     open. ``UNMATCHED``, ``DISPLACED``, ``LOST`` and ``REC_DROP`` unchanged
                     and every pair record delivered in each case (run after apb)
bank_issue           on both links, for 400 cycles an M2S Req to a new index of bank 3 (over
                     100 indexes) and the NDR of the request ten cycles older, at one lookup
                     a cycle for each of the bank's ports: ``PAIRS`` +400, ``UNMATCHED``,
                     ``DISPLACED`` and ``LOST`` unchanged. Then 20,000 core cycles of a
                     68-byte flit with two lookups on every port in every cycle (random tags,
                     at most 256 open per link, 30% of the M2S Req with an NDR beside the
                     DRS, about 7.7 lookups per half-rate cycle per link): ``LOST``
                     unchanged, the counters as the model counts them, every pair record
                     delivered (run after hold_capacity; ``+issue_cycles`` and
                     ``+issue_seed`` set another length and seed)
model_cases          the counterexamples of the model check on both links
order_reuse          R1, then C1 as the last of 120 messages in two 256-byte flits on the
                     other port, R2 reusing the tag 1 to 4 cycles after C1's first beat on an
                     empty port, and C2 later, for each class on both links: R2 waits in its
                     hold list, R1/C1 paired with latency 25, R2/C2 paired, ``DISPLACED``, ``UNMATCHED`` and ``LOST``
                     unchanged, partition counters 3 and 4 at 0 (run after model_cases)
order_overtake       a request behind 24 dense slots in its partition and its completion on an
                     idle port 1, 20 and 40 cycles later at the tap, for each class on both
                     links: the completion keeps its hold list entry and pairs at its retry
                     with latency C - R, and a later completion of the tag
                     unmatched, so no request is left open (run after order_reuse)
order_stall          port 0 stops after beat 1 of a 256-byte flit whose last beat carries a
                     message while port 1 sends paired traffic for 150 cycles, then the late
                     beats and every completion, once with port 0 only stopped and once also
                     disabled: every completion pairs, ``UNMATCHED0`` and ``LOST0`` unchanged,
                     the trigger at 60 rises, partition 0 counts the closure and both late
                     beats in counter 6 (run after order_overtake)
order_backlog        link 0's upstream lane queues left 24 dense slots behind, then a slot of
                     four lookups every other core cycle on both ports for 240 cycles, which
                     keeps the backlog: ``LOST0`` unchanged, ``PAIRS0``, ``UNMATCHED0`` and
                     ``DISPLACED0`` as the model counts them, every lookup compacted taken,
                     every record delivered or counted in ``REC_DROP0``, and a sweep finds the
                     requests the model leaves open. Then 12 fresh transactions pair. At one
                     lookup every four core cycles it pairs exactly (run after order_stall)
rate_behind_burst    two 256-byte flits of 120 data headers upstream and, from the next cycle,
                     40 downstream flits with two M2S Req each (80 locations in all eight
                     banks), the completions 300 cycles later, on both links, and the same
                     again with one request a flit: ``PAIRS`` +80 (+40), ``LOST`` and
                     ``UNMATCHED`` unchanged, partition counters 3 and 4 unchanged (run after
                     order_backlog)
bank_conflicts       the bank queues of 8: fill and loss with four lookups a cycle into one
                     bank, the entry behind the head issuing with it or not, a tag reused one
                     cycle after its completion in one queue, eight banks pairing in one cycle
                     with the event count, record-queue overflow in every drain phase, and a
                     core reset with lookups queued
limits               latencies of 65,600 core cycles saturated at 65,535 and meeting the
                     threshold 65,535, credit balances of every partition past 32,767,
                     TRIG_CLEAR meeting a new trigger with the clear placed at both clk_half
                     parities (the trigger rises on one of them), a core reset after each
                     of two threshold writes, and a read held across the APB reset release
hold_order           in every bank of both links, the order case in halves of ``hold_lists``
                     with the completions' flit rotated by 1 to 7 places, for both halves:
                     each request held in one half goes before its completion in the other,
                     so every one of the 128 pairs of entries in opposite halves has its
                     request-first order term decide a retry. Exact counts and entries as
                     in the entry cases (run after bursts)
hold_due             in every bank of both links and for each entry k, a request behind a
                     256-byte flit of 15 dense slots and 68-byte flits of 3, 3 and 2, and its
                     completion on the idle port, placed from the model's compaction cycle
                     of the request so that it is compacted one cycle ahead of it. The
                     completion reads first, keeps entry k while the request's direction
                     passes its stamp in the two cycles of its reservation, and pairs at its
                     retry two cycles after its due cycle. That pair is the case's first, so
                     the rise of ``trig_out`` checks the due cycle to the core cycle. k
                     completions with no request, one a beat beside the 256-byte flit, keep
                     entries 0 to k - 1 and are retried before it is due (run after div_sync)
===================  ==========================================================================

In the rated phase of ``order_backlog`` the two directions are about 50 core cycles apart,
so many completions reach their bank before their request and wait in the hold lists. The
phase is judged by the model and by its sums: the lookups compacted on the link must equal the
sum of the rises of ``LOST0``, twice ``PAIRS0``, ``UNMATCHED0`` and ``DISPLACED0``, plus the
requests left open. In our Verilator build of commit 575863b the phase compacted 1,092
lookups and lost none, made all 546 pairs with ``UNMATCHED0`` and ``DISPLACED0`` unchanged,
no lookup found its list full, the sweep of 487 locations found no request open, and the
record path dropped 38 records. With lists of four (``make bench-top`` at commit e8e5634)
it made 542 pairs with ``UNMATCHED0`` +4 and ``DISPLACED0`` +1, 57 lookups found their list
full and 3 requests stayed open, and with the order stage (commit 4266e68) it lost 384
lookups.

The top's mutant draw (``signoff run signoff/fdt_top.toml --only mutants``) on this bench
catches 26 of 30 over all modules (2 more proved equivalent) and 15 of 20 in control,
against bars of 85% and 70% (CI at commit d641ebb, 35 minutes). Its control survivors are
mutants 97, 98, 103, 109 and 110. Mutant 97 inverts the equal-stamp compare of entry 8 in
bank 5 of link 0 (``request_equal[8]``). It decides only when the entry holds a request and
a request of its index with the same stamp is checked against it, and no entry case put a
lookup in entry 8. Mutants 109 and 110 each invert the take condition of one order term,
and in the draw's netlist each changes one register bit (CI draw at commit 35396fb, which
left the same survivors): ``hold_first[6][7]`` as written at the take of entry 6 (bank 3 of
link 1) and ``hold_first[7][2]`` as written at the take of entry 2 (bank 3 of link 0). With
the condition inverted the term is not written at the take but in every other cycle, from
the compares of the lookup in the bank's issue registers. When the bank queue empties,
those registers load the group's empty column, a request of index 0, so the term is cleared
a cycle after the take. A cleared term changes a retry only when its two entries hold
lookups of one index that go against their age (a younger request from behind a burst
before an older completion) and the older one is due before the younger one retries. The
cases of entries 0 to 3 never put such a pair in entries 6 and 7 or in 2 and 7, which is
why 110 survived although entry 2 is used. The same inversion applied to all the terms of
entry 2 at once fails the old cases (below). Mutants 98 and 103 are of the kinds discussed
below (the configuration resend after a core release, and the packer's idle count where it
holds at 15), and have no test of their own yet.

The draw in CI at commit 7d9491c, on the RTL that loads a new hold entry's state whenever
the head issues into it and keeps the issue keys by kind, and on the bench with the entry
cases over sixteen entries, catches 27 of 30 over all modules and 16 of 20 in control.
Mutants 97, 109 and 110 are no longer drawn. The control survivors are 96, 98, 102 and 106.
Mutant 96 inverts the load condition of one order term of entry 4 (bank 5 of link 1), the
single-term fault that Misses lists. Mutant 106 holds at 1 the condition under which one
entry of bank 7 of link 0 updates its passed flag and due count, so they also move while
the entry is free, retried or reserved. A free or retried entry's count is cleared when it
is taken, so the fault shows only for a completion whose bound passes in the two cycles of
its reservation and that then stays held, which becomes due early. No case
checked a due cycle that closely. Mutants 98 and 102 are the resend and idle count
survivors below and have no test of their own yet. For 96 and 106 we added the runs
``hold_order`` and ``hold_due`` (commit 9562a23). The draw in CI at commit d2f9723, with
them, catches 27 of 30 and 18 of 20 in control, and its control survivors are 98 and 102.

In the draw's netlist mutant 96 changes one register bit, ``hold_first[4][14]`` (entry 4
goes before entry 14) as written at the take of entry 4, and mutant 106 changes only the
load of ``hold_passed[7]``, while the due count keeps its condition. With its condition
inverted, the order bit is written in every cycle except the take, from the compares of the
lookup in the issue registers, and so is cleared soon after the take. It decides a retry
only when entry 4 holds a lookup that goes before a lookup of its location in entry 14. The
order case in halves pairs entry k with entry 8 + k alone, and no other case puts one
location's lookups in entries 4 and 14. With mutant 106, a completion whose request's
direction passes its stamp during its reservation is passed a cycle early, and its count,
which starts in the first cycle after the reservation, reaches the due value one cycle
early. The entry cases compare due and retry cycles in the model only, and the design's
timing only through the case's first trigger. Reading the cases, not a trace, every kept
completion there waits for a request behind a dense burst in the other direction, so its
bound passes long after its reservation.

``hold_order`` rotates the completions of the order case so that each request in one half
meets its completion in every entry of the other half, and ``hold_due`` makes a completion
reserved while its bound passes, at each entry, and its pair the case's first. We made the
faults below by hand in a copy of ``rtl/fdt_tracker_bank.sv`` outside the repository,
switched on at run time by plusargs for link, bank, entry and other entry, built the bench
with it at commit 9562a23 (our Verilator build with the command's options and its cell
models, outside sign-off), and ran the line that holds each new run. With no fault on, all
twelve runs pass. The copies of the two drawn mutants pass ``tracker,hold_lists``, as in
the draw. The first failing case was placed by the case names that ``+case_trace`` prints.

=============================================  =====  =======  =====================  ========================================
fault                                          link,  entries  run                    first case that fails
                                               bank
=============================================  =====  =======  =====================  ========================================
96 as drawn: ``hold_first[4][14]`` written at  1, 5   4, 14    ``bursts,hold_order``  order in halves, completions in 8 to 15,
the take of entry 4, condition inverted                                               shift 2
the same bit written at the take of entry 14,  1, 5   14, 4    ``bursts,hold_order``  the same
condition inverted
``hold_first[2][9]``, take of entry 2          0, 0   2, 9     ``bursts,hold_order``  completions in 8 to 15, shift 7
``hold_first[7][8]``, take of entry 7          0, 6   7, 8     ``bursts,hold_order``  completions in 8 to 15, shift 1
``hold_first[13][3]``, take of entry 13        1, 3   13, 3    ``bursts,hold_order``  completions in 0 to 7, shift 6
``hold_first[11][6]``, take of entry 11        0, 2   11, 6    ``bursts,hold_order``  completions in 0 to 7, shift 3
``hold_first[4][6]``, take of entry 4          1, 5   4, 6     ``bursts,hold_order``  passes
``hold_first[9][3]``, take of entry 3          0, 2   3, 9     ``bursts,hold_order``  completions in 0 to 7, shift 2
``hold_first[5][6]``, take of entry 5          1, 4   5, 6     ``bursts,hold_order``  passes
106 as drawn: passed flag loaded also while    0, 7   7        ``div_sync,hold_due``  reserved completion in entry 7
reserved, retried or free                                                             (``trig_out`` one cycle early)
the same                                       1, 2   0        ``div_sync,hold_due``  reserved completion in entry 0
the same                                       0, 4   15       ``div_sync,hold_due``  reserved completion in entry 15
the same                                       1, 6   11       ``div_sync,hold_due``  reserved completion in entry 11
passed flag and due count both                 0, 1   3        ``div_sync,hold_due``  reserved completion in entry 3
                                                                                      (two cycles early)
=============================================  =====  =======  =====================  ========================================

The first error of each order fault is a record of the bank that arrives while an older
pair of the bank, the one the fault loses, is still expected. At the end of the run the
counters read one pair fewer and one more unmatched lookup than the model (most also one
more displaced), and the missing record is reported. The order term of two entries in one
half, other than the pairs that the entry cases already fill, still passes (Misses).

The draw at commit de00176, with lists of
four, caught 27 of 30 and 17 of 20 in control, with survivors 99, 100 and 102, discussed
below. A draw on the bench without the entry cases of
``hold_lists`` (commit 4131860) caught 10 of 20 in control: seven survivors changed a hold
list's entry flags, due count or order terms at one entry of one bank, which no case then
put a lookup in. The entry cases were written for them and for the same fault at any entry
of any bank. We made each of the seven by hand in a copy of the tracker bank outside the
repository, switched on at run time for its link, bank and entries, and ran
``tracker,hold_lists`` on it. Each fails, and the copy with no fault switched on passes.

=======  =========================================================  ============================
mutant   change (link, bank)                                        first case that fails
=======  =========================================================  ============================
90       completion flag of entry 2 stuck at 0 (0, 7)               second completion, entry 2
107      kind of entry 3 inverted in its completion flag (1, 0)     second completion, entry 3
103      request flag of entry 3 stuck at 0 (0, 1)                  completion first, 0 and 3
96       due count of entry 1 wraps instead of holding (1, 4)       completion first, and due
                                                                    while busy
97       a request in entry 3 waits for entry 0 when that is not a  stale entries, 0 and 3
         completion (0, 3)
98       entry 0 ignores the other kind in entry 3 (1, 5)           completion first, 0 and 3
106      entry 2 retried without its order terms (1, 5)             completion first, 2 and 0
=======  =========================================================  ============================

To judge the draw on another netlist of the bank, where another bank and entry will be
drawn, we also ran the entry cases alone in bank 2 of link 0 and in bank 6 of link 1 with
each of these faults: the completion and request flags stuck at 0 or with the kind
inverted, and the due count wrapping, at each entry; a retry without order terms at each
entry; and, for each of the twelve pairs of entries, the other-kind term stuck at 0 and
with the other entry's flag inverted for a request and for a completion. Every one of them
fails. These hand faults were run on the RTL before the one order of a location's lookups
(commit fbf6d17) and not again after it. Two kinds of change passed. The first is the
reserved term of the due condition (mutant 100 at entry 0 of bank 3), which no input can
reach. Taking an entry clears its passed bit, and a reserved entry never sets it, so a
reserved entry is never passed and the term never decides. The second was the order among
held lookups of one kind by their age in the list, stuck at 0 for any pair of entries. It
decided a retry only when two lookups of one kind and one location were taken out of
timestamp order, which needs two identities of that location from opposite directions. The
case of two directions out of order below sends such lookups; the same kind of fault in the
current order terms has not been run on it.

The other two survivors are outside the hold lists, and no stimulus at the ports shows
either of them. Mutant 99 removes the configuration resend after a core release. The core
side keeps its configuration and its toggle detector through a core reset alone and loads
a write made in reset at once, so the resend repeats values already in effect (fault 1
below). Mutant 102 inverts bit 3 of the packer's idle count where the count holds at 15,
so the count goes on from 7 instead. It holds at 15 only with no record in the current
word, because the word is flushed in the cycle the count reaches 15, and a record placed
later clears the count. The count matters only to that flush, so no output changes. Hand
copies of the three passed every run of the bench when they were made (twelve runs then).

For survivors 97, 109 and 110 the entry cases now also fill both halves of every bank's list
(order in halves, equal stamps and request in halves above), and put a completion first with
its request in entries 2 and 7 and in 7 and 6. We made the faults below by hand in a copy of
the tracker bank outside the repository, each switched on at run time by plusargs for its
link, bank and entry, and for a single order term the other entry. We built the bench once
with that copy at commit c58214d (our Verilator build with the command's options and the
kit's cell models, outside sign-off) and ran ``tracker,hold_lists`` with each fault in
turn. With no fault on, the run passes. Each of the 34 faults fails, and the table gives the
case in which the first error arose. A trigger that does not rise is reported during the
next case, and the table names the case that made the pair. The last three rows are the
drawn survivors as the netlist places them. On the bench of commit 35396fb, built with the
same copy, these three pass and the run with no fault on passes.

=======  ========================================  ===========  =======  ============================
kind     change                                    link, bank   entries  first case that fails
=======  ========================================  ===========  =======  ============================
compare  ``request_equal`` inverted                0, 5 / 1, 2  2        equal stamps, first in 0 to 7
compare  ``request_equal`` inverted                0, 5 / 1, 2  8, 13    equal stamps, first in 8 to
                                                                         15
compare  ``request_after`` inverted                0, 4         2        second completion, entry 2
compare  ``request_after`` inverted                0, 4 / 1, 7  8 / 13   order in halves, completions
                                                                         in 8 to 15
compare  ``completion_before`` inverted            0, 4         2        second completion, entry 2
compare  ``completion_before`` inverted            0, 4 / 1, 7  8 / 13   request in halves, requests
                                                                         in 8 to 15
take     the take condition of all the entry's     0, 3 / 1, 6  2        completion first, 0 and 2
         order terms inverted, stuck at 0 or
         stuck at 1
take     the same, inverted or stuck at 1          0, 3 / 1, 6  6, 12    order in halves, completions
                                                                         in 0 to 7
take     the same, stuck at 0                      0, 3 / 1, 6  6        order in halves, completions
                                                                         in 8 to 15
take     the same, stuck at 0                      0, 3 / 1, 6  12       order in halves, completions
                                                                         in 0 to 7
110      ``hold_first[7][2]`` written at the take  0, 3 / 1, 6  2, 7     completion first, 2 and 7
         of entry 2, its condition inverted
109      ``hold_first[6][7]`` written at the take  1, 3 / 0, 1  6, 7     completion first, 7 and 6
         of entry 6, its condition inverted
97       ``request_equal`` inverted                0, 5         8        equal stamps, first in 8 to
                                                                         15
=======  ========================================  ===========  =======  ============================

No fault of this list passes. We have not run the mutant draw on this bench. The single
order terms of other pairs of entries are covered only in part (Misses).

The case of two directions out of timestamp order sends a class 0 request behind 24 dense
slots stamped t, its completion at t + 2 on the idle port, a class 1 request to the same
location at t + 4 and its completion later, which meets every condition under which the
interface calls pairing exact. With each kind ordered by its age in the list (commit
2021456 and before), the completion found no request and was kept, the class 1 request
waited behind it, the class 0 request waited behind the class 1 request, and the completion
waited for the class 0 request, so the three waited for each other without end, with all
four entries of the bank held and neither pair made. The lookups of one location now go
in one order by timestamp, and the case makes both pairs. We ran ``hold_lists`` with the
case on the RTL and model of commit efbdc71, before the change: both links made 0 pairs in
it, a later case (a completion that must wait on a full list) found no reservation kept
where it expected four, and the bench's watchdog expired at cycle 45,045.

An open weakness was seen while the test was written and is not covered. A first version
with a backlog of 30 slots, whose completions began before the backlog had drained, made the
partition model count 22 dropped slots on port 1 (11 in a second try) where ``DEC1_STAT3``
read 21 (10), and the top model then expected two pair records that did not come. The
committed test uses 24 slots and drains the backlog first, so the difference between the
model and the RTL on that pattern has not been traced to either side.

The FIFO write slot monitor (``tb/fdt_fifo_slot_monitor.sv``) is bound into each capture
FIFO in our own runs of the same bench, since the bench that ``signoff`` runs must not reach
inside the design. It compares the SRAM inputs just before and just after every falling
clk_half edge outside the FIFO's reset: ``ce``, ``we`` and the address at every such edge,
the write data where a write is requested. This is the assertion behind the hold multicycle
into the FIFO's falling-edge input registers (Timing budgets). ``make fifo-slot``
(``tests/faults/fifo_slot_fault.sh``) runs every test with it on the RTL and ``capture_burst``
on two copies with a planted fault each (the slot phase decoded from the wrong count bit, and
the write data selected by the packer's current bank), and the monitor must fail on both. Its
first run compared 252,126 falling edges, 5,055 of them with a write, with no change, and
failed on both faults.

For TRIG_CLEAR and a trigger in one cycle the bench first measures how many core edges
after the start of the access ``trig_out`` falls (23) and how many after a completion
beat it rises (17). It then places a completion over the threshold at seven offsets
around the cycle in which the clear acts, each access starting at the same pclk phase.
Each outcome must be one of three: the trigger came first and was ignored (``trig_out``
falls, event registers unchanged), both in one cycle (``trig_out`` stays high and the
event registers take the new pair), or the clear came first (``trig_out`` falls and
rises again with the new pair). The outcomes must follow in that order, and the middle
one must occur. In the last run offsets -3 to -1 gave the first, offset 0 the second
and offsets 1 to 3 the third.

The register block sends the whole configuration across again at each core release, and
the core family must then run with the last values written over APB. The resets run
releases the core three times with configuration written in reset, after five, four and
three writes since the previous release, so the configuration toggle is released at both
parities whichever way the design counts it. After each release a pair with a latency one
cycle under the last threshold written must not trigger, and one at it must. In the
second case the write in reset also disables partition 3 while traffic runs through the
release, so its beats from the first cycle after release must be dropped and counted, and
link 1 must make only the pairs that the model makes without them.

We planted three faults by hand in copies of ``rtl/fdt_regs.sv`` under ``build/`` and ran
all twelve runs on each, with the bench before this change (commit 0eb708c) and after it.
None of the faults was committed.

1. The resend after a core release removed.
2. The same, with the core side's toggle detector also cleared by the core reset.
3. The core side's configuration registers reset by a core reset alone, resend kept.

=====  ============  ========================================================================
fault  bench before  bench now
=====  ============  ========================================================================
1      12 pass       12 pass
2      12 pass       resets fails: the threshold written in reset is not in effect after the
                     first release (``trig_out[0] did not rise for a latency of 130``), and
                     link 1 pairs through partition 3 after the second
3      12 pass       resets fails: partition 3 passes beats after the second release until
                     the resend arrives (``rec1 unexpected pair record``)
=====  ============  ========================================================================

The first fault changes no output, and no bench can catch it. The core side keeps its
toggle detector and its configuration through a core reset alone and loads a write made
in reset at once, so the resend after a core release repeats values already in effect.
This is the resend survivor of the mutant run below. The resend does matter in a register
block that forgets its toggle state or its configuration in core reset, and the second
and third faults show that the run now catches both.

We add no check that ``test_mode`` and ``scan_en`` stay 0. In the top bench they are
constant nets, so a check of them could never fail, and the runs already depend on them.
With either tied to 1 in a copy of the bench, every one of the twelve runs fails. With
``test_mode`` at 1 the dividers are bypassed and ``rec<j>`` changes away from the rising
clk_qtr edges. With ``scan_en`` at 1 every clock gate stays open, so for example
TRIG_THRESH0 reads 0 after reset, since the held thresholds take the APB write data in
every pclk cycle.

Partition bench
---------------

The partition bench feeds each registered beat to the reference model and compares
every lane of every half-rate cycle with the record it predicts: all 128 bits, the lane,
and the core edge. Records leave two core edges after their compaction cycle in the
model, lanes 0 and 1 hold the earlier core cycle and each pair is in compaction order. A
lane without a record must have bits 95:0 at 0, and its timestamp field (the partition's
bound) may be no younger than the first message sent in a later half-rate cycle. ``msg_*``
may change only on a rising clk_half edge,
and ``half_phase`` is checked in every cycle after the first honoured strobe. The
counters are read through ``cfg_stat_sel`` two cycles later, all sixteen selects,
whenever traffic has drained.

=========  ===========================================================================
run        what it checks
=========  ===========================================================================
workload   full ingress with two messages in every beat, as the top's workload drives
           each port (``FIGURE ingress_gbps``, 72.007); random flits of both sizes with
           every layout code including reserved ones, as fast as the lane queues drain;
           strobes outside reset; alternating slots of three and one messages at two
           messages per core cycle (``FIGURE messages_per_core_cycle``)
layouts    every layout code in every generic slot of a 256-byte flit, and in slots 1
           to 3 of a 68-byte flit
bursts     ``4 * LANE_QUEUE_DEPTH`` dense slots absorbed, then five overflow bursts from
           each place of the lane rotation
framing    other protocols, continuations without a flit, wrong beat numbers, a first
           beat inside a flit, idle cycles inside a flit, ``cfg_enable`` low
resets     core reset in traffic with and without a strobe, beats in reset, a beat in the
           first cycle after release, a flit cut by a reset, a strobe across the release
stats      reads in traffic, every select, credit balances that wrap and go negative
bound      the bound with nothing held (no beat in the 10 edges before and every message
           sent): the timestamp of a beat registered on the edge that loads the lane less
           a lag that is the same for each lane pair all run and shorter than a message's
           way from the input register to that lane; single flits of each kind with idle
           time after them, a backlog kept up by beats with gaps, disabled beats, framing
           errors, random traffic and a reset with a strobe
open_flit  a port stopped after beat 1 of a 256-byte flit whose last beat carries a
           message: every lane carries the flit's stamp for input cycles up to the
           eighth idle one and the counter from the next, counter 6 counts the closure,
           and beats 2 and 3 sent later are dropped and counted. The same stop with
           ``cfg_enable`` 0 from the third idle cycle: the bound follows the counter
           from the cycle after the first registered 0, and only the late beats count.
           A 256-byte flit with 6, 7 or 8 idle cycles before each later beat: after 6
           or 7 every beat is taken and counter 6 stays, after 8 the flit closes and
           counter 6 rises by 4. The stop with ``cfg_enable`` 0 first registered in
           the 7th, 8th or 9th idle cycle: the bound as above, and counter 6 counts
           the closure only with the 9th
=========  ===========================================================================

Both bound checks were seen to fail on a copy of ``fdt_dec_out`` that puts 2^20 in the
timestamp field of every lane without a record (workload and bound fail). The RTL at
commit 64bbefc leaves the field at 0, which passes the first check and fails bound. In
core reset only ``msg_valid`` and bits 95:0 of each lane are held to 0, since a lane
without a record carries the bound.

The workload run is the one whose activity gives the partition's power. The six runs
before bound also pass ``signoff run signoff/fdt_dec.toml --only gatesim`` on the
synthesized netlist from all four starts. The final netlist was not there to run, and
bound has not been run at gate level.

The plan gives the cycle in which a popped slot's space can be written again, the next
core cycle, and both of the bench's models follow it. The interface note does not fix the
compactor's distance from the queue write, so in the overflow bursts the drops must lie
between a model with the compactor two cycles after the queue write and one with it one
cycle after. The RTL has matched the sooner one in every burst so far (14, 14, 15, 16 and
29 slots in the last run). Every message that neither model drops must arrive, and the
drop counters must equal the messages that did not.

Coverage and mutants
--------------------

We ran ``signoff run signoff/NAME.toml --only coverage`` and ``--only mutants`` at both
levels (``make coverage-dec coverage-top mutants-dec mutants-top``) in CI on a clean clone of
commit d641ebb, with hold lists of 16 and the retry from registers (the same coverage at
582ea9b with lists of four).

=========  =========  ===========  ============================================
level      lines      branches     mutants caught
=========  =========  ===========  ============================================
fdt_dec    99.6%      98.9%        28 of 30 over all modules (1 set aside),
                                   19 of 20 in control (1 more proved equivalent)
fdt_top    99.7%      99.4%        26 of 30 over all modules (2 more proved
                                   equivalent), 15 of 20 in control (1 more
                                   proved equivalent)
=========  =========  ===========  ============================================

What stays uncovered, and why:

- ``fdt_dec_compact`` reserved and unused codes in the layout functions. Reserved slots are
  discarded before the lane queues, so the compactor never sees those codes.
- ``fdt_top`` half-phase mismatch. Every divider is aligned by the same strobe through two
  registers, so no stimulus at the ports makes the phases differ.

The top's survivors in that draw are bit 3 of a partition statistics counter's step, the
register block's status read started in every cycle, bit 21 of the capture unit's drop
counter (reached only after two million drops), and in control the configuration resend
after a core reset alone, the reserved term of a hold entry's due condition and bit 3 of
the packer's idle count. Reading the RTL, not a proof, gave the reasons above why the
last three change no output. The drop counter's bit 21 has no test.

The draw in CI at commit babd0b6 catches 27 of 30 over all modules (2 more proved
equivalent) and 18 of 20 in control (1 more proved equivalent). Its control survivors are
98 and 102, the resend and idle count survivors above, and its other three are these:

- Mutant 2 inverts bit 3 of a counter step of partition 3 where the step opens the
  counter's clock gate (``counted``). In the draw's netlist it is the step of counter 0
  (flits accepted), which is one bit wide, so bit 3 is always 0. The fault holds the gate
  open, and in a cycle without a flit the counter loads its own value, as with the
  partition's mutant 27. Only counter 4 (messages dropped) can step by 8.
- Mutant 16 toggles the status request in every pclk cycle in which no access is answered,
  not only when a read starts. At the rated clocks the core side answers a toggle in at
  most 7 core cycles, less than a pclk cycle, so a read ends sooner but with the value that
  its own request took, which the interface allows. When a core read takes longer than a
  pclk cycle, the acknowledge of an earlier toggle ends the read, and it returns the value
  read before it. ``apb`` now reads every core-family register again with clk_core at 4 ns
  (commit f0d1fb3). The interface states the handshake in cycles of both clocks, so it
  must hold at that ratio as well.
- Mutant 18 inverts bit 5 of the 11-bit difference of two sequence numbers (banks 7 and 6
  of link 0) ahead of the test for a negative difference. That test reads bit 10 alone, so
  no stimulus changes its result.

So 2 and 18 change no output, and 16 changes the read data only away from the rated clocks.
This is from reading the RTL and the draw's netlist, not a proof. We made the three by hand
in copies of the RTL under ``build/``, each at its drawn instance, and ran the twelve runs
of the top bench on each at commit f0d1fb3 (our Verilator build, ``scripts/sim/verilator.sh``
with the command's X options). None was committed. The RTL passes all twelve.

=======  ===========================================================================
mutant   result
=======  ===========================================================================
2        all twelve runs pass. The same fault on counter 4 fails ``bursts,hold_order``:
         after its first overflow burst on port 3, counter 4 reads 52 messages for 15
         dropped slots of four
16       ``apb,hold_capacity,bank_issue`` fails from the first read at 4 ns: PAIRS0
         reads 0 where 377 is expected, UNMATCHED0 reads 377, and every later
         register the value of the one before it. The other eleven runs pass
18       all twelve runs pass
=======  ===========================================================================

The reads at 4 ns add 1,649 core cycles to that run (53,734), about 1 s in our build.
``signoff run signoff/fdt_top.toml --only bench,coverage`` at commit f0d1fb3 passed all
twelve runs, which took 115 s in all against 114 s in CI at babd0b6, with 99.7% of lines
and 99.4% of branches covered. ``--only mutants`` with the default seed at the same commit
caught 28 of 30 over all modules and 18 of 20 in control in 1,708 s on four cores, with 16
caught by ``apb,hold_capacity,bank_issue``. Its survivors are 2, 18, 98 and 102.

The partition's draw in its sign-off run dec-27 (commit 9d71429, default seed) gave the
counts of the table, with survivors 21 and 27 over all modules and 105 in control.
Mutants 21 and 105 act on the closure of an open flit in its eighth idle cycle
(``FLIT_GAP``). Mutant 105 holds the no-beat term at 1, so a beat that arrives in the
cycle after the seventh idle one is taken and also counted in counter 6. Mutant 21 holds
the registered ``cfg_enable`` at 1 there, so a flit whose eighth idle cycle also registers
``cfg_enable`` 0 is counted in counter 6 as it closes. Neither changes any other output,
so only a beat exactly after seven idle cycles, or a 0 exactly in the eighth, shows them.
``open_flit`` drives both, with six and eight idle cycles and a 0 from the seventh and
from the ninth beside them (commit 24f37bb). The case of the 0 follows the interface
note's rule that a 0 in the eighth idle cycle closes the flit uncounted. Mutant 27 holds open the clock gate of counter 1 (beats
accepted). The counter then loads in every cycle, but in a cycle in which the gate would
be closed its step is 0 and its reset is not asserted, so it loads its own value and no
output changes. This is from reading the RTL, not a proof.

We made the three by hand in copies of the RTL under ``build/`` and ran the eight runs of
the partition bench on each at commit 24f37bb (our Verilator build with the command's
options). None was committed.

=======  ===========================================================================
mutant   result
=======  ===========================================================================
105      ``open_flit`` fails: counter 6 rises by 3 with seven idle cycles before each
         later beat, where 0 is expected. The other seven runs pass
21       ``open_flit`` fails: counter 6 rises by 3 with ``cfg_enable`` 0 from the
         eighth idle cycle, where 2 (the late beats) are expected. The other seven
         runs pass
27       all eight runs pass
=======  ===========================================================================

``signoff run signoff/fdt_dec.toml --only mutants`` with the default seed at commit
24f37bb caught 29 of 30 over all modules (1 set aside) and 20 of 20 in control (1 more
proved equivalent) in 58 s, with 21 and 105 caught by ``open_flit``. Its one survivor is
27. ``--only lock,design,bench`` passed all eight runs at the same commit, 19 s for the
bench. ``open_flit`` runs 1,267 core cycles.

Own simulations
---------------

The root Makefile includes ``scripts/sim/sim.mk``. Outputs go to ``build/verif``. Icarus
does not follow ``always_comb`` blocks that read unpacked arrays, so each level's RTL is
first elaborated and flattened by Yosys (``read_slang``, ``proc``) and written as plain
Verilog. The kit's own cell models are used for the clock gates, clock muxes and the
netlists' cells. The kit ships RVT models only, so the LVT and SLVT cells take the RVT
models under their names.

==================  ==========================================================  ==========
target              what it does                                                result
==================  ==========================================================  ==========
xcheck-dec          partition RTL, four-state: ``msg_valid``, ``msg_data``,     pass
                    ``half_phase``, ``stat_data``, ``scan_out`` known in every
                    cycle from four cycles after the strobe in reset, through
                    traffic and a second reset
xcheck-top          top RTL: ``rec*_valid``, ``trig_out``, ``qtr_phase``,        pass
                    ``scan_out`` in every core cycle, ``apb_pready``,
                    ``apb_pslverr`` and read data at completion in every pclk
                    cycle, with traffic, triggers and APB accesses
xcheck-dec-synth    the same on the partition's synthesized netlist              pass
xcheck-top-synth    the same on the top's synthesized netlist with the          pass
                    partition's
dividers            the six dividers start at different phases, then a strobe   pass,
                    in core reset and the release: each divider's rising edges  6 of 6
                    against those of the top's /4
                    (``FIGURE dividers_in_phase``)
scan-dec            every chain of the placed partition, traced from            pass
                    ``scan_out`` to ``scan_in`` in the database, shifted with
                    ``test_mode`` and ``scan_en`` at 1
scan-top            the same at the top, with the placed partition's netlist    pass
                    in each ``u_dec<k>``
sim-faults          each run above on a fault planted in a copy                 all three
                                                                                caught
==================  ==========================================================  ==========

The partition's four chains hold 2,367, 2,367, 2,367 and 2,368 rising-edge scan flops and
no falling-edge ones. The top's chains 16 to 21 hold 4,059 or 4,060 flops each, of which
240 to 499 are falling-edge flops at their heads, and chain 22 (pclk) holds 88. Chains 0
to 15 pass through the partitions. Every chain delivered its pattern after the traced
length, inverted as the QN outputs along it predict. The top run took 23 minutes on the
top's placement database as it stood (``3_place.odb``), with the partition's current one.
A falling-edge flop after a rising-edge one, a chain that does not end at a ``scan_in``
port, or a cell other than a scan flop, buffer or inverter on the path stops the trace.
The shifted pattern changes in one cycle of 24 on average, which keeps the gate-level run
to about two minutes per partition.

The planted faults are: ``msg_valid`` without its reset (unknown in core reset), the /2
dividers loading 1 at the strobe (five dividers one edge out of phase with the /4), and one
partition scan flop with its scan input tied low (chain 0 fails). The faults planted for
the top bench's resets run are listed under the top bench.

Misses
------

- A time record forced by a change of timestamp bits 31:23 needs 8,388,608 core cycles
  after the strobe, about ten minutes of the top bench, so no bench run reaches it. The
  capture unit's smoke test (``tests/unit/fdt_capture_smoke_tb.sv``, run by ``make unit``
  with the three other unit tests, all passing) drives the upper bits directly and checks
  the time records, outside sign-off. The top bench checks time records only after drops.
- The 32-bit counters and the 32-bit timestamp cannot wrap in a bench run. The 16-bit
  credit balances do, at both levels.
- Lane queue drops are bounded between two models, not predicted exactly, as above.
- ``signoff run --only design,bench`` passes all twelve runs of the top bench and all eight
  of the partition bench on the current RTL, and coverage and mutants ran in the same CI
  (clean clone of commit d641ebb, above). Gate-level runs were not repeated on this bench.
- An order term of two hold list entries decides a retry in our cases only for the pairs of
  entries that hold one location's completion and its request, which goes first: all twelve
  pairs of entries 0 to 3, every pair with the request in one half of the list and the
  completion in the other (``hold_lists`` and ``hold_order``), and the completion in entry 2
  with its request in 7 and in 7 with its request in 6. A fault of the take condition of a
  single term of another pair within one half passes: ``hold_first[5][6]`` written at the
  take of entry 5 (link 1, bank 4) and ``hold_first[4][6]`` at the take of entry 4 (link 1,
  bank 5) both pass ``bursts,hold_order`` at commit 9562a23 (hand copy, above).
  ``hold_first[9][3]``, which passed ``tracker,hold_lists`` at commit c58214d, now fails.
  The same rotation inside each half would take 14 more cases in each bank, which we have
  not added. Terms under which the completion goes first are 0 in these cases, so a fault
  that clears them is not seen either.
- Sixteen lookups of one location that are due within a few cycles are retried one every
  three cycles, since each may go only after the one before it has issued. With
  ``+hold_chain`` (not in the bench's list) ``hold_lists`` adds such a case, fifteen lookups
  in turn and a request from behind a burst that goes first, and the last retry comes 50
  core cycles after its due cycle, against the 34 that the plan derives (Hold lists), so the
  run's end check fails. The plan counts only entries that may go; the trigger's sequence
  margin still holds at 50 (89 + 16 + 1 + 50 core cycles against 256).
- ``hold_capacity`` and ``bank_issue`` were written against the banks of the previous RTL,
  with hold lists of four that issued one lookup a cycle while anything was in them, and
  failed there (Verilator build of commit 0026e3d, both links alike): the reuses paired 10
  of 12 transactions in one bank and 92 of 120 at the rated rate, the overtakes 4 of 6 in
  one bank and 23, 22 and 20 of 24 in the three draws, the stream in one bank 18 of 400 with
  ``LOST`` +382, and the random load lost 4 lookups on link 1. On the current RTL (commit
  575863b, our Verilator build) all twelve runs of the top bench pass, and the line took
  about 16 s.
- The random load at 80,000 core cycles (``+test=bank_issue +issue_cycles=80000``, not in
  the bench's list) lost 2 lookups on link 0 with its first load seed and none with seeds
  2, 3 and 4 on either link (commit 575863b), 2 in about 2.5 million lookups. The banks
  before the hold lists lost none on this load. The model found no hold list full in that
  run, so both were lost on a full bank queue: the entry behind the head stays in the queue
  in a cycle in which the head takes a hold entry or a late retry takes the entry's port,
  which the banks before the hold lists did not do.
- The hold lists lose lookups of legal traffic when one direction of a link runs about 60
  core cycles behind the other at the rated rate. Two cases outside the bench's list send
  such traffic on both links at once, with 240 class 0 tags at different locations drawn
  from ``+lag_seed`` (about 30 a bank), and expect every transaction to pair: ``UNMATCHED``,
  ``DISPLACED``, ``LOST`` and ``REC_DROP`` unchanged, every pair record delivered, and
  partition counters 3 and 4 unchanged. In ``lag_overtake`` the downstream port sends two
  256-byte flits of 120 data headers from cycle 0 and then a 68-byte flit of four M2S Req
  every two cycles from cycle 8, which keeps its lane queues as full as the burst left them,
  while the upstream port sends a 68-byte flit with two completions (NDR or DRS) in every
  cycle from cycle 10, each two or three cycles after its request at the tap. Every
  completion reaches its bank about 60 cycles before its request and is held (``PAIRS``
  +240). In ``lag_reuse`` R1 opens every tag long before, the upstream port sends the data
  headers and the completions C1 in the same pattern, the downstream port sends the reuses
  R2 two a flit in every cycle, each two or three cycles after its C1, and a DRS C2 of each
  R2 follows from cycle 400. Every R2 finds R1 open and is held (``PAIRS`` +480).
  ``+lag_flits=1`` sends one header flit in place of two, and ``+lag_draws=N`` runs N draws
  from the seed, each from a closed table and at the same phase of the clocks and the
  drain, so that a draw gives the same figures when run alone. Both cases fail on the
  current RTL. At commit aacc3c5 (our Verilator build, six draws in one run) both links gave
  the same figures in every draw:

  ============  =====  ===============================  ==========
  case          flits  ``LOST`` with seeds 1 to 6       run time
  ============  =====  ===============================  ==========
  lag_overtake  2      39, 41, 50, 40, 39, 46           9 s
  lag_overtake  1      3, 4, 10, 4, 5, 6                9 s
  lag_reuse     2      42, 42, 46, 39, 41, 46           11 s
  lag_reuse     1      3, 5, 12, 4, 5, 5                10 s
  ============  =====  ===============================  ==========

  The model puts every loss on a full hold list. ``PAIRS`` falls short by the lookups lost,
  and in ``lag_reuse`` ``UNMATCHED`` rises by as many, since each lost R2 leaves its C2
  without a request. With the default seed a case takes about 2 s. With hold lists of 64 in
  a copy of the bank and of the model (not committed), both cases pass all six draws with
  one and with two header flits, and fail on both links when an expected count in a copy of
  the bench is changed by one (``PAIRS`` 241 or 479, ``LOST`` or ``UNMATCHED`` +1). On the
  current RTL, expected counts edited to the figures above leave only the check that the
  model makes the case's pairs failing.
- The random load of ``bank_issue`` at 20,000 core cycles, run alone with each load seed
  from 1 to 96 (``+test=bank_issue +issue_seed=N``, commit aacc3c5, our Verilator build,
  11 to 14 s a run), fails with twelve seeds. Seeds 28, 53 and 56 lose one completion on
  link 0 on a full hold list (banks 1, 5 and 7), and seed 59 one on link 1 (bank 4). Seeds
  77, 83 and 87 lose one completion on link 0 on a full bank queue (banks 0, 7 and 4).
  Seeds 9, 10, 29, 50 and 63 lose no lookup but drop one pair record at a bank record queue
  (``REC_DROP`` +1, link 0 for 9 and 29, link 1 for the others), a pair made within 80
  core cycles of the load's first beat, which one of the model's eight drain phases also
  drops. The bench's seed 1 passes, and seeds 1 to 12 pass in the bench's line
  ``apb,hold_capacity,bank_issue``. With hold lists of 64 (the copy above) seed 28 passes
  and seeds 77 and 9 still fail. On the current RTL seed 28 passes with its expected
  ``LOST0`` edited to +1 in a copy of the bench.
- ``make bench-misses`` (``scripts/sim/bench_misses.sh``, outside CI) builds the top bench
  with Verilator and runs ``lag_overtake`` and ``lag_reuse`` with their default draw and
  ``bank_issue`` with the twelve seeds above, three at a time, and prints one line per case
  with its verdict and link counters. It fails while any case fails, so it fails now (14 of
  14 at commit aacc3c5, about 3 minutes with the build). At the same commit
  ``signoff run signoff/fdt_top.toml --only lock,design,bench`` passes all twelve runs of
  the bench's list, which took 98 s.
