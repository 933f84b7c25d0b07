Protocol models
===============

The transport's ordering and replay rules and the pipeline that applies them
are model-checked with Rumur (Murphi). There are two small models in
``model/``, each at the smallest size at which requests collide:
``tpe_messages.m`` for the messages between a requester and a responder, and
``tpe_pipeline.m`` for the event pipeline, cycle by cycle. ``make -C model``
runs both, with the failing variants described below, in about three minutes
on three threads. It is not part of CI.

Message model
-------------

Our requester QP talks to a remote responder QP over a link that loses and
reorders packets. Each direction holds at most two packets. Events follow the
event processing rules of the interface specification: POST with one or two
packets, the responder's in-order, ahead, duplicate and out-of-window cases
with ACK coalescing and the sequence NAK, ACK and NAK at the requester with
go-back-N retransmission from ``una_psn``, and the five TIMEOUT rules with
the retry limit. The timer entry has its own command queue (2 entries) and the
sweep can push several timeouts of one generation into the timeout queue
(2 entries) before the first is processed. An expired entry is allowed to fire
at any time, so every order of timeouts and responses is covered.

==============  ======  ========================================================
Parameter       Model   Stands for
==============  ======  ========================================================
PSN space       8       2^24; the duplicate test ``d >= 2^23`` becomes ``d >= 4``
window          2       well under half the PSN space
ack_limit       2
retry_limit     1       smallest value that both counts and fails
gen             3 bits  8 bits
link            2       packets in flight per direction
==============  ======  ========================================================

Every PSN in the model carries one more bit than the design's (a wrap bit),
which the rules never read. The checks use it to tell a packet of an earlier
wrap from a current one. Because only differences of PSNs and equality of
generations matter, each rule ends by shifting ``una_psn`` and ``gen`` to zero.

A message that a state does not expect stops the run. These are a packet ahead
of ``epsn`` by the window or more, a response that is taken as stale although
it acknowledges a PSN that was never sent, and a timeout that passes the
generation check while the model's own record says the timer is disarmed.

The checks are:

* data: a packet taken in order is the one that the requester sent at that PSN
  (same wrap) and ends the same message, so every message is delivered exactly
  once and in order;
* order: ``una_psn`` never passes the responder's ``epsn``, and ``epsn`` never
  passes ``sq_psn``;
* timer safety: a timeout of an earlier arm, re-arm or disarm never passes the
  generation check, so it never retransmits or counts a retry;
* progress (Rumur liveness): from every state a state is reachable in which
  every posted message is delivered and acknowledged, or the QP is in ERROR;
* deadlock: every state has a successor (a failed QP still takes POSTs, which
  change nothing).

Pipeline model
--------------

The pipeline model runs stages A, R, D, C, U and W one core cycle per rule,
with the timing of the plan. A holds a waiting event for a cycle when the
timer queue of its macro has no unreserved entry or when the collision
prediction finds no free write-buffer entry. It tags the event with the
distance (1 to 5) to the youngest older event on the same QP in R, D, C, U or
W and clears the write-back of every such older event, and searches the write
buffer and the write register. R reads the bank unless the row was found
buffered. D takes the macro data or the matched entry. C selects the distance
2 to 5 bypass from a four-deep history of U's output, and U the distance-1
bypass from its own output register. W loads the write register, which
presents the write to the bank in the next cycle, where it replaces the row's
entry, parks when the read in R takes the bank, or writes the bank. A bank
with no read and no write drains one unlocked entry, and either entry may be
chosen. An entry is locked from the cycle in which A matches it until the
read has passed D.

========================  =====================================================
Item                      Model
========================  =====================================================
QPs                       QP 0 and QP 8 (bank 0, rows 0 and 1, timer macro 0),
                          QP 2 (bank 2, timer macro 1)
write buffer              2 entries, shared by both banks
timer command queues      8 entries per macro, the sequencer pops every cycle;
                          a second run has 2 entries and a sequencer that may
                          stall in any cycle
context                   a count of the events applied to the QP
========================  =====================================================

Every event counts as an event that needs a timer command when it ends its
run, which is the heaviest load on the timer queues. Counts are kept relative
to the value that the next event on the QP must see, so they never grow.

The checks are:

* data: every event sees, at U after its bypass, exactly the count left by
  the events issued before it on its QP;
* ownership: at most one buffer entry per row, a matched entry still holds its
  row when the read reaches D, and a write never needs an entry when none is
  free;
* quiescence: when the pipeline and write register are empty, the buffer
  entry of each row (or the bank, when it has none) holds the last count, and
  the last event of every run has sent its timer command;
* credits: reserved and queued timer commands never exceed the queue;
* deadlock: no state without a successor that changes it, and, in the run
  with stalling sequencers, a waiting event always can issue and the buffer
  always can drain (Rumur liveness).

Results
-------

From two runs of ``make -C model`` with three threads (Rumur v2025.02.02,
``cc -O2 -mcx16``), about three minutes each. State counts of the passing
runs repeat exactly. A failing variant stops at its first error, so its count
depends on the threads.

==========================  ===========  ==========  ========================================
Run                         States       Time        Result
==========================  ===========  ==========  ========================================
messages                    255,044      4-6 s       no error
pipeline                    8,423,524    135-154 s   no error
pipeline_credits            156,175      3 s         no error, both liveness properties hold
messages_rearm_keeps_gen    174-225      below 1 s   fails as expected
messages_long_lifetime      48,529-737   1 s         fails as expected
pipeline_no_w_tag           139,652-     1 s         fails as expected
                            176,650
pipeline_no_write_search    18,900-      3 s         fails as expected
                            407,449
pipeline_no_entry_lock      12,572-      below 1 s   fails as expected
                            16,070
==========================  ===========  ==========  ========================================

Neither model finds a fault in the rules as specified or in the pipeline with
its adopted fixes. Each variant removes one fix and must fail, which shows
that the checks can see the fault.

Counterexamples
---------------

Each trace below is a shortest one, taken from one run; another run may find
a different trace of the same length. The testbench should replay each
scenario on the RTL.

**Distance 5 without the W tag** (``pipeline_no_w_tag``). Two events on QP 8
issue in cycles 1 and 2, four events on QP 0 (same bank) in cycles 3 to 6, and
an event on QP 8 in cycle 7. The event of cycle 2 is in W in cycle 7 and is
not compared, so it keeps its write-back. Its write reaches bank 0 in cycle 8,
in which the new event reads the same row, and parks. The new event reads the
old row and misses one update. Bench scenario: an event on a QP, then an event
on the same QP exactly five cycles later, with other QPs or idle cycles
between and no buffer entry for that row; then an event at distance 7 or more,
whose result must show both updates.

**Write register left out of the search** (``pipeline_no_write_search``).
QP 8 issues in cycles 1 and 2, QP 0 in cycles 3, 6 and 7, and QP 8 again in
cycle 8. The write of cycle 2's event is at the bank in cycle 8 while the read
of cycle 7's event (QP 0, same bank) takes the port, so it parks at the end of
cycle 8. The QP 8 event in A in cycle 8 does not see it and reads the old row.
Bench scenario: two QPs of one bank, an event on QP X, and an event on QP X at
distance 6 while a read of the other QP collides with X's write.

**Matched entry drained early** (``pipeline_no_entry_lock``). QP 8's write
parks in the buffer, and a later event on QP 8 matches it in A. Its read is
suppressed, so bank 0 is idle and drains that very entry before the read
reaches D. Bench scenario: a parked write to QP X, then an event on QP X while
no other read uses the bank, so the bank drains in the cycles between A and D.

**Re-arm that keeps the generation** (``messages_rearm_keeps_gen``). Two
packets are outstanding and the sweep pushes two timeouts of one generation
before the first is processed. The first retransmits and re-arms. Without a
new generation the second passes the check and would count a second retry,
which fails the QP. Bench scenario: keep TIMEOUT events from issuing (for
example with the packet-builder queue full and ``pb_ready`` low) until a
second sweep has queued another TIMEOUT of the same generation, then release.
Exactly one RETX request must go out, ``dropped`` must count the second
timeout, and QUERY must show ``retry_cnt`` 1.

**Packet older than the PSN space allows** (``messages_long_lifetime``). With
packets allowed to live until ``sq_psn`` is 6 of 8 PSNs past them, a packet
of an early retransmission stays in the link while later messages move
``sq_psn`` on. It then arrives ahead of ``epsn`` by the window or more. The
block drops it, but in a real network this is a duplicate that the rules can
no longer recognize. Bench scenario: a REQ whose PSN is ahead of ``epsn`` by
the window or more must be dropped, counted in ``psn_errors``, and answered by
nothing.

Decisions
---------

The models needed these rules, which the specification should state:

#. The PSN checks hold only if a packet leaves the network before the
   requester's ``sq_psn`` moves half the PSN space (2^23) past it. The model
   allows 4 of 8 and passes, and the ``messages_long_lifetime`` run with 6
   fails. With a compliant peer and that lifetime the out-of-window rule is
   never used, so the model treats it as unexpected.
#. A timeout must reach issue before ``gen`` has moved 2^8 times since the
   sweep read its entry, and a timer command must leave its queue within the
   same bound. The arbiter's priority for timeouts and the 8-entry queues keep
   this far below the bound. The model lets at most two other events pass a
   waiting timeout and uses a 3-bit ``gen``.
#. With ``ack_limit`` above 1 and ``ackreq`` clear on the last packet of a
   message, that packet is acknowledged only after a timeout and a
   retransmission. By the TIMEOUT rules that timeout counts a retry, so with
   ``retry_limit`` 0 the QP fails on a lossless link (this follows from the
   rules and was not run as a separate case). The packet builder should set ``ackreq`` on the
   last packet of every SEND and RETX. The model allows either for SEND and
   sets it for RETX.
#. A write to a row that already has a buffer entry always goes to that entry,
   even when the bank is free, and counts as the bank's write, so the bank
   drains nothing in that cycle.
#. A write parks only into an entry that was free at the start of the cycle.
   The collision prediction counts the entries free at the start of the cycle,
   less one when the write now at the bank parks into a new entry, and does not
   count an entry that drains in the same cycle. The row of W's write counts
   as buffered when it has an entry or when the write now at the bank goes to
   that row.
#. An entry is locked in the cycle in which A matches it, in R and in D. The
   drain order among unlocked entries is free.
#. The timer queue credit check uses the counts at the start of the cycle.
   From issue to pop an entry is held for 6 cycles, so 7 entries allow one
   issue per cycle on one macro and 8 leave one spare.
#. An event that loses its write-back also sends no timer command and returns
   its credit at W. The last event of a run sends the run's net timer state.

What the models leave out
-------------------------

The message model has one QP pair and leaves out credits, ``msn`` and the
completion contents, SETUP and QUERY, ECC errors, the responder's own
requester, and real deadlines. Error POSTs (WINDOW_FULL, NO_CREDIT,
BAD_REQUEST, QP_NOT_READY) change no state and are left out.

The pipeline model has no event kinds, responses or output queues. The output
queues use the same reserve-at-issue credits as the timer queues, which the
model covers. ECC, configuration priority and the sweep's own timing are left
out, and the sweep appears only as a sequencer stall. Liveness is checked only
with 2-entry timer queues, because Rumur's liveness search over the
8,423,524 states of the full-rate run did not finish in five minutes (a run
stopped at 300 s with about 3.7 million of 5.6 million liveness constraints
still open). The
full-rate run checks every safety property and the deadlock rule. Throughput
is not checked.
