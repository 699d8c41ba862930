Protocol model check
====================

The tag tracker decides which transaction every request and completion belongs to. Each
of its eight banks per link keeps a lookup queue in arrival order, issues the head and
sometimes the entry behind it, reads the table in T1 and decides in T2, and closes a pair
in T3. We model checked this in Murphi: the tag lifecycle of one location as the two
directions of a link deliver it, and one bank's pipeline cycle by cycle against a serial
reference. A small C program sizes the bank queues and the bank record queues.
``make -C model`` (the top's ``make model``) runs all three outside CI, with rumur from
the distribution's ``rumur`` package and the verifiers compiled with ``cc -O2 -mcx16``.
Outputs, logs, counterexample traces and ``summary.txt`` go to ``build/model``. The whole
target took 9 min 51 s on a shared machine.

Tag lifecycle
-------------

``model/tag_lifecycle.m`` holds one tracker location and two identities that hash to it,
one of class 0 (request downstream, completion upstream) and one of class 1 (request
upstream, completion downstream). For each identity a requester opens the tag, and a
completer answers with one completion, or with two for class 0, after which the tag can
be reused. Every message is stamped when it passes the tap and enters a queue of its
direction, three deep. The tracker takes the heads of the two queues in any interleaving
and applies the interface note's rules at the table: a request writes the entry and counts
the request it displaces, a completion pairs only with an open entry of its identity whose
request is not younger than itself, and every other completion is counted as unmatched.

A message that the requester or the completer does not expect in its state is an error,
which holds the stimulus to legal link traffic. Each completion carries, in a field of
the model only, the timestamp of its own request. The checks are:

- no completion is paired with another transaction's request, and no latency is negative;
- no completion is counted as unmatched while its own request is the open entry;
- every written request is open, paired or counted as displaced;
- from every state both queues can drain (a liveness property), and no state is stuck.

Only the order of timestamps matters, so after every step the live timestamps are renamed
to their ranks, and the state space stays finite while tags are reused without end.
Fields that hold nothing, such as an empty queue slot or a closed entry, are undefined.

The model states two conditions on the traffic, each behind a constant:

- a tag is reused at least one core cycle after its last completion was stamped
  (``REUSE_GAP``);
- a completion reaches the tracker after its own request (``OWN_REQUEST_FIRST``).

Bank pipeline
-------------

``model/tracker_pipeline.m`` is one bank with two indices and a lookup queue of three
entries. Identities 0 (class 0) and 1 (class 1) share index 0, and identity 2 (class 0)
has index 1. Each core cycle takes two steps. In the first the bank issues and its
pipeline moves on. In the second a group of up to two lookups is written into the queue,
chosen freely: any kind, identity and timestamp (0 or 1), where two lookups of one
direction keep flit order. The steps carry out the plan's stages.

=====  ==============================================================================
stage  in the model
=====  ==============================================================================
G      not modelled, since it only delays the group by a cycle; the group step chooses
       the group as it leaves G
Q      the group is written at the tail in group order, into the depth less the entries
       that stay after the head issues (the entry behind the head counts as staying);
       the rest of the group is lost
I      the head issues, and the entry behind it when it is the other kind and has another
       index; an entry written in Q can issue from the next cycle
T1     the SRAM is written by a request and read by a completion at the end of the cycle;
       a read and a write of one address on one edge return the old entry
T2     a request reads and sets its valid bit, a completion reads it and compares class,
       tag and timestamp order; both reads see the clear of a pair in T3 (the bypass)
T3     a pair clears its valid bit at the end of the cycle, and a request's set on the
       same edge wins
=====  ==============================================================================

The valid bits, the table, the queue, the stage registers of T1 to T3 and the data read
in T1 are the state. A closed entry's contents are undefined, as the SRAM's are at
power-up, so a compare that uses them stops the run.

The serial reference is the tracker of the interface note. It takes each lookup whole when
the lookup is written into the queue, in flit order within a direction and, for one
identity between directions, by timestamp with the request first when equal. Where the
interface leaves the order free (different identities from different directions in one
group) the reference follows the group stage. A lost lookup never reaches the reference.
Every lookup carries the reference's outcome through the queue and the pipeline, where it
is checked:

- ownership: a location with no lookup queued or in T1 to T3 has the reference's valid bit
  and, when valid, the identity and timestamp of the reference's last request;
- data: in T2 a request counts a displacement exactly when the reference does, and a
  completion pairs exactly when the reference does, with the same request timestamp
  (the timestamp compare rules out a negative latency);
- order: a lookup taken out of the interface's order shows as a data mismatch, because the
  reference takes lookups in that order;
- hazard: without the bypass a valid bit is never set and cleared on one edge. With it
  they meet by design, and the data and ownership checks judge the outcome;
- drain: the head issues in every cycle, so a queue of n entries empties in n cycles once
  new lookups stop. With the interlock the head may be held for at most two cycles.

Covers count how often each outcome occurs (the entry behind the head issuing with it, the
bypass into either read, a set meeting a clear, displacements, pairs, unmatched and stale
completions, lost lookups), and a passing run in which one never occurs fails.

The first banked version is a setting of the same model: every entry issues only if no
completion to its index issued from the bank in the last two cycles, nothing issues past
a held head, neither read has the bypass, and the space is counted after the whole issue.

Runs
----

``make model`` runs both models as written and once more for each broken rule. A broken
run passes only if it finds its error, which shows that the check fires. A run over five
minutes is cut and fails. The passing runs of the pipeline use four threads. Every broken
run uses one thread, so the search is breadth first, its trace is the shortest, and its
state count is the same in every run. The pipeline's broken runs use a queue of two
entries, which holds every counterexample and keeps the search short. Times are from the
run of this note on a shared machine.

========================================  =================================  ==========  ===========  =====  ===========================
run                                       change                             states      rules fired  time   result
========================================  =================================  ==========  ===========  =====  ===========================
tag_lifecycle                             none                               189,152     633,115      8 s    no error
tag_lifecycle.no_time_check               ``TIME_CHECK`` false               968         1,628        0 s    wrong pair
tag_lifecycle.reuse_same_cycle            ``REUSE_GAP`` 0                    2,173       3,518        0 s    wrong pair
tag_lifecycle.completion_first            ``OWN_REQUEST_FIRST`` false        2,516       4,740        0 s    wrong pair
tracker_pipeline                          none                               14,832,852  80,721,690   169 s  no error
tracker_pipeline.interlock                first banked version               6,411,362   85,443,512   138 s  no error
tracker_pipeline.second_same_index        ``SECOND_OTHER_INDEX`` false       80,004      198,377      1 s    wrong pairing
tracker_pipeline.no_request_bypass        ``REQUEST_BYPASS`` false           1,014,787   4,810,934    27 s   wrong displacement
tracker_pipeline.no_completion_bypass     ``COMPLETION_BYPASS`` false        1,016,585   4,875,866    29 s   wrong pairing
tracker_pipeline.clear_wins               ``SET_WINS`` false                 1,014,787   4,810,935    28 s   wrong owner of an entry
tracker_pipeline.timestamp_order          ``DIRECTION_ORDER`` false          273,590     1,195,769    7 s    wrong displacement
========================================  =================================  ==========  ===========  =====  ===========================

The first banked version sets ``INTERLOCK`` 2, ``HEAD_WAIT_LIMIT`` 2, both bypasses off and
``SECOND_STAYS`` false.

With ``REUSE_GAP`` 0 two transactions of one identity can carry the same stamp, and the
lifecycle model's rule that a completion waits for its own request can then stall both
queues. A search on two threads sometimes reached that state first and reported a
deadlock, so the broken lifecycle runs also search breadth first.

Findings
--------

The plan's bank pipeline passed with every part of its issue rules and of the bypass in
place. Each broken run takes one of them away and finds a wrong result.

1. **Bypass into the request's read.** A tag reused right after its completion issues
   behind it and reads its valid bit in the cycle in which the completion's pair closes
   it. Without the bypass the request is counted as displaced
   (``tracker_pipeline.no_request_bypass``).

2. **Bypass into the completion's read.** An NDR and a DRS of one M2S Req arrive in one
   flit. The DRS issues in the cycle after the NDR, and without the bypass it finds the
   entry still open and pairs with the same request a second time
   (``tracker_pipeline.no_completion_bypass``). This is the read stream of finding B1 of
   the design review, for which the plan gave up the interlock of the first banked
   version.

3. **The request's set wins.** In the case of finding 1 the request's set and the pair's
   clear meet on one edge. If the clear wins, the reused request's entry is closed and its
   completion is unmatched (``tracker_pipeline.clear_wins``).

4. **Second entry at another index.** If a request and a completion of one index issue in
   one cycle, the completion reads the SRAM on the edge the request writes it and reads
   the valid bit in the cycle the request sets it, so a request and its completion that
   arrive in one group do not pair (``tracker_pipeline.second_same_index``).

5. **Group order.** Ordering the group by timestamp, the request first when equal, across
   all lanes reorders an upstream flit that carries an S2M NDR for an open class 0 entry
   and then a D2H Req whose tag hashes to the same location. The D2H Req displaces the
   M2S Req, and the NDR is unmatched (``tracker_pipeline.timestamp_order``). The plan's
   rule, lane order within a direction and the timestamp rule only between directions,
   passes.

6. **First banked version.** The version with the two-cycle interlock and no bypass also
   passes (``tracker_pipeline.interlock``). It is exact, but slower, and its queues need
   to be deeper (see below).

7. **Reuse stamp.** The timestamp compare is needed. Without it a completion overtaken by
   the reuse of its tag pairs with the new request at a negative latency
   (``tag_lifecycle.no_time_check``). With it, the tracker still pairs wrongly if a reuse is
   stamped in the same core cycle as the completion before it, because "not older" then
   holds (``tag_lifecycle.reuse_same_cycle``). A link cannot send this, since the requester
   must see the completion before it reuses the tag, and the interface note states it as a
   condition on the traffic.

8. **Completion ahead of its request.** If a completion reaches the tracker before its own
   request, it is counted as unmatched and the request then stays open. When the next
   transaction of that identity does the same, its completion pairs with the stale request
   and reports a latency that belongs to no transaction (``tag_lifecycle.completion_first``).
   In the design the banks' hold lists keep such a completion and read it again once no
   request as old as it can still come (interface note, Pairing at the top), so it reaches
   the table after its own request, or is lost and counted when its bank's hold list is
   full.

9. **Two completions.** A request answered by two completions of its class pairs with the
   first, and the second is counted as unmatched. The lifecycle model finds no wrong pair
   in this case, and the pipeline model checks it through the completion bypass.

10. **Queue depths.** With the plan's issue rules 7 entries per bank lose under one lookup
    in a million on mixed traffic at full rate, and 8 lose 2.5e-8. The plan's statement
    that 8 is the smallest such depth held for the first banked version. Traffic of one
    kind needs 9 entries, and the read stream of NDR and DRS pairs needs 10. Two record
    entries per bank drop 3.8e-7 of the pair records. The figures are in the sizing
    section below.

We had to decide a few things that the plan leaves open. They are assumptions of the
model and of the sizing program, and should enter the plan:

- a lookup written into its bank queue in Q can issue from the next cycle;
- a read and a write of one SRAM address on one edge return the old entry, and the rule
  that the second entry has another index keeps them apart;
- a lookup that finds no space never reaches the table, and the lookups of its group
  behind it to the same bank are lost as well, since a group uses the space in group
  order. Lookups of later cycles are not affected;
- a bank record queue counts as free the place that the drain empties in the same cycle,
  as ``fdt_tracker_bank`` does. Counted before the drain, two entries drop 1.6e-4 of the
  pair records at full rate and three are needed (below).

Bank queue sizing
-----------------

``model/bank_queue.c`` runs the group stage, the eight bank queues and their issue at the
full rate of four lookups per core cycle, and the record queues behind them. Each lookup
has a uniformly random 10-bit location, whose low three bits select the bank and the rest
the index. Three kinds of traffic are run:

- mixed: each lookup is a request or a completion with equal probability;
- completions: every lookup is a completion, which with the plan's rules loses as a
  stream of requests only would;
- reads: two requests and then an NDR and a DRS of one location, the read stream of
  finding B1 of the design review.

A group is written in lane order into the space of the plan's rule, and the issue is the
plan's. Every issued completion is taken to pair, which is the most records a bank can
make, one a cycle. The record queues take those pairs and drain four a cycle from the
first four non-empty queues after a pointer that moves on by one bank each cycle. Each
point runs 30 million cycles (120 million lookups) from one seed, so a depth with no loss
loses under 2.5e-8 of lookups at 95% confidence. The wait is counted in cycles from the
queue write to the issue, or to the drain for records. The program takes about three
minutes. The figures below are from the ``make model`` run of this note.

Lost lookups per bank queue depth with the plan's issue rules, the longest wait in cycles
in parentheses:

=====  ============  ============  ============
depth  mixed         completions   reads
=====  ============  ============  ============
4      4.6e-4 (4)    1.3e-3 (4)    6.3e-3 (4)
5      5.2e-5 (5)    2.7e-4 (5)    1.4e-3 (5)
6      5.6e-6 (6)    5.5e-5 (6)    2.8e-4 (6)
7      5.7e-7 (7)    1.1e-5 (7)    6.1e-5 (7)
8      2.5e-8 (7)    2.3e-6 (8)    1.3e-5 (8)
9      0 (7)         4.7e-7 (9)    2.9e-6 (9)
10     0 (7)         9.2e-8 (10)   6.0e-7 (10)
11     0 (7)         8.3e-9 (11)   1.4e-7 (10)
12     0 (7)         0 (12)        3.3e-8 (10)
=====  ============  ============  ============

The same with the first banked version (two-cycle interlock, space after the whole issue):

=====  ============  ============  ============
depth  mixed         completions   reads
=====  ============  ============  ============
4      4.5e-4 (8)    2.0e-3 (10)   5.2e-2 (12)
5      7.5e-5 (9)    4.9e-4 (10)   3.0e-2 (15)
6      1.2e-5 (10)   1.2e-4 (11)   1.8e-2 (16)
7      2.1e-6 (10)   3.0e-5 (12)   1.0e-2 (19)
8      2.9e-7 (10)   7.3e-6 (13)   6.1e-3 (20)
9      2.5e-8 (10)   1.8e-6 (13)   3.6e-3 (23)
10     0 (10)        4.4e-7 (13)   2.2e-3 (24)
11     0 (10)        1.1e-7 (13)   1.3e-3 (27)
12     0 (10)        2.5e-8 (14)   7.7e-4 (28)
=====  ============  ============  ============

At depth 8 the plan's queues lost 3 of 120 million mixed lookups, and at depth 7 they
lost 68. A second seed (``build/model/bank_queue 30000000 2``, run once) lost 11
(9.2e-8) and 83 (6.9e-7). With the plan's issue rules 7 entries per bank are therefore the
smallest depth under the specification's limit of one lost lookup in a million at full
rate on mixed traffic, and 8 keep a margin of more than ten. The plan's statement that 8
is the smallest depth holds for the first banked version, where 7 entries lost 2.1e-6 and
8 lost 2.9e-7. With the plan's rules a bank ends a cycle with at least 5 entries in
1.7e-4 of its cycles, at least 7 in 2.0e-6 and at least 9 in 8.3e-9.

Traffic of one kind is harder, since a bank then issues at most one lookup a cycle. A
stream of completions or of requests only loses 2.3e-6 at depth 8 and needs 9 entries,
which confirms the estimate of finding B2 of the design review. The read stream loses
1.3e-5 at depth 8 and needs 10 entries, because the NDR and the DRS of one read always
meet in one bank and issue one after the other. The review estimated 8e-6 for it. With the
interlock the read stream lost 6.1e-3 at depth 8, as the review's 6.2e-3 estimate says.

Dropped pair records per record queue depth, fed by bank queues of 8:

=====  ====================  =====================  ====================  =====================
depth  mixed, space after    mixed, space before    completions, space    completions, space
       the drain             the drain              after the drain       before the drain
=====  ====================  =====================  ====================  =====================
1      5.1e-4 (4)            0.24 (2)               5.4e-2 (5)            0.37 (2)
2      3.8e-7 (4)            1.6e-4 (4)             1.9e-2 (6)            4.1e-2 (5)
3      0 (4)                 1.0e-7 (4)             8.2e-3 (7)            1.6e-2 (6)
4      0 (4)                 0 (4)                  4.2e-3 (8)            6.8e-3 (7)
=====  ====================  =====================  ====================  =====================

The mixed traffic makes 60 million pairs, of which two entries per bank with the place of
the same cycle's drain counted as free dropped 23 (3.8e-7). This confirms the plan's
statement for the rule that ``fdt_tracker_bank`` implements. A stream of four pairs a
cycle matches the drain's four, so no depth holds it for long, and the record buffer
behind the drain, which takes two a cycle, fills after 16 cycles of such a burst in any
case.

What the models leave out
-------------------------

- The lifecycle model has one location and two identities. Class 2 has the directions of
  class 0. The lane queues, the partitions and the tracker are one queue per direction
  of three messages, taken in any interleaving. The liveness check asks that both queues
  can drain from every state, not that they always do.
- The pipeline model has one bank, two indices, up to two lookups per cycle and a queue of
  three (two in the broken runs), and the hash is replaced by a fixed index per identity.
  Groups of three or four lookups to one bank, and queue entries beyond the third, are
  not in it. Its lookups are lost far more often than at full size, which exercises the
  loss path.
- Timestamps are ranks in the lifecycle model and take two values in the pipeline model,
  chosen freely for every lookup, so neither checks the 32-bit wrap or the saturation at
  65,535.
- Neither model has the group stage's registers, T4, the record queues and the drain, the
  record buffer, the trigger and its age order, resets, the opcode or the record index.
- Neither model has the hold lists, so their rules, the bounds they wait for and the due
  delay are not model checked. The bench runs named in the design review's rows S2, B4 and
  O1 to O5 cover them.
- The sizing program has uniformly random tags and three fixed mixes of traffic, and it
  takes the lanes of a group in a fixed order. It takes every completion to pair, and does
  not model the pipeline stages between the issue and the record queue, which shift every
  record by the same number of cycles.

Bench cases
-----------

Each counterexample is written as a directed case in ``tests/cases``: the messages, their
ports and timestamps, the tracker cycle in which each must arrive, and the records and
counters expected, with the outcome of the broken rule where it differs. The first five
cases of the table come from the model of the conflict buffer before the tracker was
built by bank, and their notes on the broken rules describe that pipeline.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - case
     - found by
     - checks
   * - ``model_same_cycle_pair.txt``
     - the conflict buffer model
     - a request and a completion of one identity in one cycle pair at latency 0
   * - ``model_reuse_after_completion.txt``
     - the conflict buffer model
     - a tag reused one to three cycles after its completion issues is not displaced and
       stays open
   * - ``model_group_order.txt``
     - ``tracker_pipeline.timestamp_order``, and the conflict buffer model
     - flit order within one direction
   * - ``model_stale_completion.txt``
     - ``tag_lifecycle.no_time_check``
     - a completion overtaken by the reuse of its tag between the directions pairs with its
       own request, and the reuse waits for it
   * - ``model_completion_first.txt``
     - ``tag_lifecycle.completion_first``
     - completions that reach the tracker ahead of their own requests pair with them
   * - ``model_reuse_same_stamp.txt``
     - ``tag_lifecycle.reuse_same_cycle``
     - the outcome when a reuse has the stamp of the completion before it
   * - ``model_same_index_pair.txt``
     - ``tracker_pipeline.second_same_index``
     - a request and its completion in one group, on a closed entry, pair at latency 0
   * - ``model_reuse_after_pair.txt``
     - ``tracker_pipeline.no_request_bypass``, ``tracker_pipeline.clear_wins``
     - a tag reused in the cycle after its completion issues is neither displaced nor
       closed by the pair
   * - ``model_second_completion.txt``
     - ``tracker_pipeline.no_completion_bypass``
     - the DRS behind an NDR of one request is unmatched

The case ``model_reuse_same_stamp`` pins the outcome that the pairing rules give on
traffic that breaks the condition of finding 7, which no link sends.
