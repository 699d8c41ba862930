Protocol model check
====================

The tag tracker decides which transaction every request and completion belongs to, and
its bank pipeline reads the table in T1 and writes it again in T2. We model checked both
in Murphi: the tag lifecycle of one location as the two directions of a link deliver it,
and the bank pipeline cycle by cycle against a serial reference. A small C program sizes
the conflict buffer. ``make -C model`` (the top's ``make model``) runs all three outside
CI, with rumur from the distribution's ``rumur`` package, the verifiers compiled with
``cc -O2 -mcx16`` and run on two threads. It takes about five minutes. Outputs, logs and
counterexample traces go to ``build/model``.

Tag lifecycle
-------------

``model/tag_lifecycle.m`` holds one tracker location and two identities that hash to it,
one of class 0 (request downstream, completion upstream) and one of class 1 (request
upstream, completion downstream). For each identity a requester opens the tag, and a
completer answers with one completion, or with two for class 0, after which the tag can
be reused. Every message is stamped when it passes the tap and enters a queue of its
direction, three deep. The tracker takes the heads of the two queues in any interleaving
and follows the interface note: a request always writes the entry and counts the request
it displaces, a completion pairs only with an open entry of its identity whose request is
not younger than itself, and every other completion is counted as unmatched.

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

``model/tracker_pipeline.m`` is one bank with two locations. Identities 0 (class 0) and 1
(class 1) share location 0, and identity 2 (class 0) has location 1. The conflict buffer
has two entries and the new group two lookups. Each step is one core cycle whose group is
chosen freely: up to two lookups of any kind, identity and timestamp (0 or 1), where two
lookups of one direction keep flit order. The step carries out the plan's stages.

=====  ==============================================================================
stage  in the model
=====  ==============================================================================
T0     issue from the buffer first, then the new group; a request reads the valid bit
       and sets it at the end of the cycle
T1     the SRAM is read and written at the end of the cycle; a read and a write of one
       address on one edge return the old entry
T2     the completion compares valid bit, class, tag and timestamp order, and clears the
       valid bit at the end of the cycle on a pair
=====  ==============================================================================

The valid bits, the SRAM table, the buffer and the T1 and T2 registers are the state. A
closed entry's contents are undefined, as the SRAM's are at power-up, so a compare that
uses them stops the run.

The serial reference is the tracker of the interface note. It takes each lookup whole when
the lookup reaches the issue stage, in flit order within a direction and, for one identity
between directions, by timestamp with the request first when equal. Where the interface
leaves the order free (different identities from different directions in one cycle) the
reference follows the issue stage. A lost lookup never reaches the reference. Every
lookup carries the reference's outcome through the buffer and the pipeline, where it is
checked:

- ownership: a location with no lookup waiting or in flight has the reference's valid bit
  and, when valid, the class, tag and timestamp of the reference's last request;
- data: in T0 a request counts a displacement exactly when the reference does, and in T2
  a completion pairs exactly when the reference does, with the same request timestamp and
  no negative latency;
- order: a lookup taken out of the interface's order shows as a data mismatch, because the
  reference takes lookups in that order;
- hazard: a valid bit is never set and cleared on one edge;
- drain: the oldest buffered lookup is held at most two cycles, so once new lookups stop
  the buffer empties in at most three cycles per entry.

The first version proved the drain as a liveness property and ran for 30 minutes. The
bound on the head's wait replaced it, and closed entries became undefined, which brought
the run under three minutes.

Runs
----

``make model`` runs both models as written and once more for each broken rule. A broken
run passes only if it finds its error, which shows that the check fires. A run over five
minutes is cut and fails.

=================================  ===========================  =======  ===========  =====  ==================
run                                change                       states   rules fired  time   result
=================================  ===========================  =======  ===========  =====  ==================
tag_lifecycle                      none                         189,152  633,115      11 s   no error
tag_lifecycle.no_time_check        ``TIME_CHECK`` false         603      981          0 s    wrong pair
tag_lifecycle.reuse_same_cycle     ``REUSE_GAP`` 0              3,642    6,305        0 s    wrong pair
tag_lifecycle.completion_first     ``OWN_REQUEST_FIRST`` false  3,040    5,915        0 s    wrong pair
tracker_pipeline                   none                         223,496  23,020,088   168 s  no error
tracker_pipeline.plan_interlock    ``SAME_CYCLE_BLOCK`` false   114      122          0 s    wrong displacement
tracker_pipeline.plan_group_order  ``LANE_ORDER`` false         158      166          0 s    wrong displacement
tracker_pipeline.hold_t1_only      ``COMPLETION_HOLD`` 1        12,297   19,879       0 s    wrong displacement
=================================  ===========================  =======  ===========  =====  ==================

State counts of the broken runs vary a little from run to run with the two threads.
The two full runs also count how often each outcome occurred (pairs, displacements,
unmatched and stale completions, lost lookups), and a run in which one never occurs
fails.

Findings
--------

The models passed only after two changes to the plan's issue rules. Both are in the
models as written, and the broken runs restore the plan's text.

1. **Interlock.** The plan lets a request and a completion to one location issue in one
   cycle, because an older candidate that issues is no longer "still waiting". Two
   failures follow. ``tracker_pipeline.plan_interlock`` stops at the first, and the second
   appeared when we ran it once more with the displacement check removed.

   - completion first: a completion and the reuse of its tag arrive in one cycle. The
     request reads the valid bit in T0 before the completion clears it, and it is counted
     as displaced. Two cycles later the completion's clear closes the new request's entry,
     so its own completion is unmatched.
   - request first: a request and a completion of one identity arrive with equal
     timestamps. The completion reads the SRAM on the edge the request writes and compares
     against the old entry.

   The smallest correct rule allows one lookup per location per cycle: *a lookup issues
   only if no completion to its location is in T1 or T2, no older candidate for its
   location waits or issues in the same cycle, and its bank port is free.* The two ports
   stay independent, so this costs a cycle only when a request and a completion meet at
   one location. Both parts of the completion hold are needed. Holding the location only
   while the completion is in T1 (``tracker_pipeline.hold_t1_only``) lets the reused
   request issue while the completion is in T2, with the same result as above.

2. **Group order.** The plan orders the new group by timestamp, the request first when
   equal, across all lanes. Two lookups of one direction with equal timestamps come from
   one flit and must be taken in flit order. An upstream flit that carries an S2M NDR for
   an open class 0 entry and then a D2H Req whose tag hashes to the same location is taken
   request first, so the M2S request is counted as displaced and the NDR as unmatched, and
   their pair is lost (``tracker_pipeline.plan_group_order``). The group must keep lane
   order within each direction and apply the timestamp and request-first rule only between
   the directions.

3. **Reuse stamp.** The timestamp compare is needed. Without it a completion overtaken by
   the reuse of its tag pairs with the new request at a negative latency
   (``tag_lifecycle.no_time_check``). With it, the tracker still pairs wrongly if a reuse is
   stamped in the same core cycle as the completion before it, because "not older" then
   holds (``tag_lifecycle.reuse_same_cycle``). A link cannot send this, since the requester
   must see the completion before it reuses the tag. It belongs in the specification as a
   property of the traffic that the tracker relies on.

4. **Completion ahead of its request.** If a completion reaches the tracker before its own
   request, it is counted as unmatched and the request then stays open. When the next
   transaction of that identity does the same, its completion pairs with the stale request
   and reports a latency that belongs to no transaction (``tag_lifecycle.completion_first``).
   The delays of the two directions from the tap to the issue stage differ by at most about
   81 core cycles (72 ns) at a ``LANE_QUEUE_DEPTH`` of 4, and 113 (100 ns) at 8:

   - 32 cycles for four full lane queues of 4 slots with up to four messages each, drained
     at two messages per cycle (64 at a depth of 8);
   - 48 cycles for a full conflict buffer of 16, whose head is held at most two cycles;
   - one cycle for the half-rate packing.

   The tracker is exact on traffic whose completions pass the tap at least that long after
   their requests, and the specification must state this condition. We propose no change to
   the tracker, because ordering the two directions by timestamp ahead of it would need a
   buffer as long as that skew.

5. **Two completions.** A request answered by two completions of its class (an NDR and a
   DRS for one memory request) pairs with the first, and the second is counted as
   unmatched. The lifecycle model includes this case and finds no wrong pair. The
   interface note does not yet say that UNMATCHED counts such second completions.

We had to decide a few things that the plan leaves open. They are the model's
assumptions and should enter the plan:

- a completion reads the valid bit in T2, next to its compare;
- a read and a write of one SRAM address on one edge return the old entry, and the
  corrected interlock never lets them meet;
- a lost lookup is lost at arrival and never reaches the table, so lookups behind it to
  the same location go ahead.

Conflict buffer sizing
----------------------

``model/conflict_buffer.c`` runs the issue stage of one link at the full rate of four
lookups per core cycle. Each lookup is a request or a completion with equal probability and
has a uniformly random 10-bit location, whose low three bits select one of eight banks.
The interlock is the corrected rule above, and lookups are taken oldest first. Each depth
runs 30 million cycles (120 million lookups) from one seed, so a depth with no loss loses
under 2.5e-8 of lookups at 95% confidence (three over the number of lookups). The program
takes about 35 s. It models two ways of holding the waiting lookups, both with one read
port and one write port per bank:

- plan: a buffer entry freed by an issue takes a new lookup in the same cycle;
- slots: every lookup holds a slot from its arrival to the cycle after its issue, and the
  next group's slots are chosen a cycle ahead, as ``fdt_tracker_issue`` builds it.

=====  ===============  ===============
depth  plan, lost rate  slots, lost rate
=====  ===============  ===============
4      5.9e-6           0.51
8      0                0.071
12     0                6.0e-6
16     0                0
20     0                0
24     0                0
=====  ===============  ===============

No lookup waits more than 8 cycles, and beyond three waiting lookups their number falls
more than tenfold per entry: at least 5 wait in 3.0e-5 of cycles, at least 7 in 1.3e-7,
and never 8. With the plan's structure a depth of 8 therefore meets the specification's
limit of one lost lookup in a million at full rate, and the planned 16 has a wide margin.

The slot structure ties up the slots of two groups, up to eight, besides the waiting
lookups, so it needs eight more. Its 16 slots behave as a buffer of 8 and meet the limit
with no loss in 120 million lookups. A burst of completions only at full rate is harder:
16 slots lose 3.2e-6 of its lookups, where the plan's structure loses none.

What the models leave out
-------------------------

- The lifecycle model has one location and two identities. Class 2 has the directions of
  class 0. The lane queues, the partitions and the issue stage are one queue per direction
  of three messages, taken in any interleaving. The liveness check asks that both queues
  can drain from every state, not that they always do.
- The pipeline model has one bank, two locations, two lookups per cycle and a buffer of
  two, and the hash is replaced by a fixed location per identity. Its lookups are lost far
  more often than at full size, which exercises the loss path.
- Timestamps are ranks in the lifecycle model and take two values in the pipeline model, so
  neither checks the 32-bit wrap or the saturation at 65,535.
- Neither model has T3 and T4, the record buffer, the trigger, resets, the opcode or the
  record index, or the slot allocation a cycle ahead.
- The sizing program has uniformly random tags, lanes taken in a fixed order and, apart
  from the completions-only row, equal shares of requests and completions.

Bench cases
-----------

Each counterexample is written as a directed case in ``tests/cases``: the messages, their
ports and timestamps, the tracker cycle in which each must arrive, and the records and
counters expected, with the outcome of the broken rule where it differs.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - case
     - found by
     - checks
   * - ``model_same_cycle_pair.txt``
     - ``tracker_pipeline.plan_interlock``
     - a request and a completion of one identity in one cycle pair at latency 0
   * - ``model_reuse_after_completion.txt``
     - ``tracker_pipeline.plan_interlock``, ``tracker_pipeline.hold_t1_only``
     - a tag reused one to three cycles after its completion issues is not displaced and stays open
   * - ``model_group_order.txt``
     - ``tracker_pipeline.plan_group_order``
     - flit order within one direction
   * - ``model_stale_completion.txt``
     - ``tag_lifecycle.no_time_check``
     - a completion overtaken by the reuse of its tag is unmatched
   * - ``model_completion_first.txt``
     - ``tag_lifecycle.completion_first``
     - the outcome when completions overtake their own requests
   * - ``model_reuse_same_stamp.txt``
     - ``tag_lifecycle.reuse_same_cycle``
     - the outcome when a reuse has the stamp of the completion before it

The cases ``model_completion_first`` and ``model_reuse_same_stamp`` pin the outcome that
the pairing rules give on traffic that breaks the conditions of findings 4 and 3. No link
sends the second.
