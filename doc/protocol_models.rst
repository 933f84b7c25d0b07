Protocol models
===============

The transport's ordering and replay rules and the pipeline that applies them
are model-checked with Rumur (Murphi). There are two small models in
``model/``, each at the smallest size at which requests collide:
``tpe_messages.m`` for the messages between a requester and a responder, and
``tpe_pipeline.m`` for the event pipeline, cycle by cycle. ``make -C model``
runs both, in both pipeline layouts and with the failing variants described
below, in under four minutes on two threads (``THREADS=2``), and no run
takes more than two. It is not part of CI.

Message model
-------------

Our requester QP talks to a remote responder QP over a link that loses and
reorders packets. Each direction holds at most two packets. Events follow the
event processing rules of the interface specification: POST with one or two
packets, the responder's in-order, ahead, duplicate and out-of-window cases
with ACK coalescing and the sequence NAK, ACK and NAK at the requester with
go-back-N retransmission from ``una_psn``, the five TIMEOUT rules with the
retry limit, and the TIMEOUT on a QP out of RTS, which disarms the timer
whatever its generation. The timer entry has its own command queue (2 entries)
and the sweep can push several timeouts of one generation into the timeout
queue (2 entries) before the first is processed. An expired entry is allowed
to fire at any time, so every order of timeouts and responses is covered. The
QP leaves RTS only by retry exhaustion, which disarms the timer itself, so the
disarm out of RTS applies only to timeouts that were queued or swept before
that disarm reached the entry.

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
* timer end (Rumur liveness): from every state of a failed QP a state is
  reachable in which its timer entry is disarmed and no timer command or
  timeout is queued;
* deadlock: every state has a successor (a failed QP still takes POSTs, which
  change nothing).

Retry exhaustion disarms the timer itself, so when a timeout out of RTS is
only dropped (``OUT_OF_RTS_DISARMS`` false) the model also passes the timer
end check (255,044 states, one run on two threads outside ``make model``).
With ``EXHAUST_DISARMS`` false, retry exhaustion leaves the timer armed, which
stands in for a QP that leaves RTS by a double-bit error. The
``messages_exhaust_armed`` run passes with the disarm out of RTS, and
``messages_exhaust_armed_timeout_dropped``, which also drops the timeout,
fails the timer end check because the sweep finds the entry expired again and
again.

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
entry, parks when the read in R takes the bank, or writes the bank.

The drain is chosen at the start of the cycle, before A searches, as in the
design. One entry drains per cycle, into a bank that has no read in R and no
direct write, and either entry may be chosen when both can drain. A write that
replaces an entry is not a direct write. The replaced entry does not drain in
that cycle, but another entry of the same bank can, because the bank port is
free. An entry is locked while a read that matched it is in R or D. A does not
match an entry that drains in the same cycle, and its read goes to the bank,
which holds the drained word by the time R reads it.

========================  =====================================================
Item                      Model
========================  =====================================================
QPs                       QP 0 and QP 8 (bank 0, rows 0 and 1, timer macro 0),
                          and QP 2 (bank 2, timer macro 1) or, in the one-bank
                          runs, QP 16 (bank 0, row 2, timer macro 0)
write buffer              2 entries, shared by all banks
timer command queues      8 entries per macro, the sequencer pops every cycle;
                          a second run has 2 entries and a sequencer that may
                          stall in any cycle
context                   a count of the events applied to the QP
========================  =====================================================

Every event counts as an event that needs a timer command when it ends its
run, which is the heaviest load on the timer queues. Counts are kept relative
to the value that the next event on the QP must see, so they never grow.

A write parks only when the read in R takes its bank, and a read of a buffered
row is served from the entry, so two rows of one bank can be buffered at once
only when a third row of that bank is read. With QP 2 in its own bank the
buffer therefore never holds more than one entry, so the ``pipeline`` run
never fills the buffer and never sees a replace and a drain in one bank. A
copy of that run with the invariant "at least one entry free" added held it
over all 401,220 states. The ``pipeline_one_bank`` runs put the third QP in
bank 0, so that both entries can hold rows of bank 0. Copies of the reduced
one-bank model, each with one assertion added, reached these cases:

======================================================  =======  =========
Case reached                                            Cycles   States
======================================================  =======  =========
buffer full                                             8        5,601
replace of one entry while the other drains into the    13       120,326
same bank (bench scenario below)
hold of issue for a full buffer                         16       408,879
======================================================  =======  =========

The replace-with-drain case and the hold are found at the same depths as in
the one-bank layout before the reductions below, and the replace-with-drain
trace is the same sequence of events.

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
* deadlock: no state without a successor that changes it, and, in the runs
  with stalling sequencers and in ``pipeline_one_bank_progress`` at full rate,
  a waiting event always can issue and the buffer always can drain (Rumur
  liveness).

Reductions
~~~~~~~~~~

The one-bank layout without reductions was stopped after 2,400 s on one
thread with 41,740,000 states explored and about 850,000 still queued, so it
gave no result. Two reductions bring it to 1,138,695 states and 29 s on two
threads, and neither removes a cycle or an event order from the model.

The QP type is a Rumur scalarset. A QP's bank (and with it its timer macro)
is a state variable set at the start, so in the one-bank layout the three
QPs are interchangeable and Rumur keeps one state of each class of states
that differ only by a renaming of QPs. In the two-bank layout only QP 0 and
QP 8 can be swapped. The rules never name a QP, so every renaming of a
reachable state is reachable, which makes the reduction exact.

Fields that no later step reads are undefined at the end of each cycle:

* the context read in R, D and C by an event with a tag, which takes its
  context from a bypass in C or U;
* the match index after D, where its lock and its read end;
* the tag after U;
* every history entry that no event in R, D, C or U and no write in W will
  read.

The generated verifier stops with an error on any read of an undefined
value, so a run that passes has also shown that none of these fields is
read. The matched index still locks its entry in R and D, and a tagged event
still reads its bank, so the bank port and the drain are unchanged.

As a check that the reduced model behaves as before, each failing variant
in the two-bank layout was run on one thread before and after the
reductions. A run on one thread searches breadth first, so its trace is a
shortest one, and each variant found a trace of the same length:

==========================  ======  ====================  ===================
Variant, one thread         Cycles  States before         States after
==========================  ======  ====================  ===================
pipeline_no_w_tag           10      257,736               57,235
pipeline_no_write_search    11      607,112               97,588
pipeline_no_entry_lock      9       82,500                26,040
pipeline_no_replace_lock    17      3,312,568             311,608
pipeline_search_draining    10      259,852               57,674
==========================  ======  ====================  ===================

A counterexample trace names the QPs ``qp_t_0`` to ``qp_t_2``. In the
two-bank layout the one with ``home`` 1 is QP 2, and in the one-bank layout
the names stand for QP 0, QP 8 and QP 16 in any order.

Results
-------

From one run of ``make -C model THREADS=2`` (Rumur v2025.02.02 with its
default heuristic symmetry reduction, ``cc -O2 -mcx16``), 221 s in all with
compilation. A failing variant stops at its first error, so its count depends
on the threads. The ``_one_bank`` variants are the same
variants with all three QPs in bank 0.

========================================  ===========  ==========  ========================================
Run                                       States       Time        Result
========================================  ===========  ==========  ========================================
messages                                  309,938      6 s         no error, both liveness properties hold
pipeline                                  401,220      9 s         no error
pipeline_one_bank                         1,138,695    29 s        no error
pipeline_one_bank_progress                1,138,695    83 s        no error, both liveness properties hold
pipeline_credits                          26,283       1 s         no error, both liveness properties hold
pipeline_one_bank_credits                 492          below 1 s   no error, both liveness properties hold
messages_exhaust_armed                    324,891      6 s         no error, both liveness properties hold
messages_rearm_keeps_gen                  221          below 1 s   fails as expected
messages_long_lifetime                    80,176       below 1 s   fails as expected
messages_exhaust_armed_timeout_dropped    240,091      6 s         fails as expected
pipeline_no_w_tag                         27,387       below 1 s   fails as expected
pipeline_no_write_search                  65,608       below 1 s   fails as expected
pipeline_no_entry_lock                    904          below 1 s   fails as expected
pipeline_no_replace_lock                  301,568      7 s         fails as expected
pipeline_search_draining                  36,620       below 1 s   fails as expected
pipeline_one_bank_no_w_tag                9,739        below 1 s   fails as expected
pipeline_one_bank_no_write_search         9,354        below 1 s   fails as expected
pipeline_one_bank_no_entry_lock           567          below 1 s   fails as expected
pipeline_one_bank_no_replace_lock         327,318      6 s         fails as expected
pipeline_one_bank_search_draining         7,637        below 1 s   fails as expected
========================================  ===========  ==========  ========================================

Neither model finds a fault in the rules as specified or in the pipeline with
its adopted fixes, in either layout. Each variant removes one fix and must
fail, which shows that the checks can see the fault. The
``messages_exhaust_armed`` runs take the QP out of RTS with its timer armed,
and only the one that also drops the timeout out of RTS must fail.

With 2-entry timer queues all three QPs of the one-bank layout share one
queue, so at most two events are in flight and ``pipeline_one_bank_credits``
is small. It checks liveness under the heaviest load on one sequencer, and
the write buffer is covered by ``pipeline_one_bank`` and
``pipeline_one_bank_progress``. A copy of ``pipeline_one_bank_credits`` in
which no entry ever drains fails "the write buffer drains" (40,620 states),
so the liveness check can see a stuck buffer.

Counterexamples
---------------

Each trace below is a shortest one, taken from one run; another run may find
a different trace of the same length. The testbench should replay each
scenario on the RTL.

**Distance 5 without the W tag** (``pipeline_no_w_tag``). An event on QP 8
issues in cycle 1, four events on QP 0 (same bank) in cycles 2 to 5, and an
event on QP 8 in cycle 6. The event of cycle 1 is in W in cycle 6 and is not
compared, so it keeps its write-back. Its write reaches bank 0 in cycle 7, in
which the new event reads the same row, and parks. The new event reads the
old row and misses one update, which U finds in cycle 10. Bench scenario: an event on a QP, then an event
on the same QP exactly five cycles later, with other QPs or idle cycles
between and no buffer entry for that row; then an event at distance 7 or more,
whose result must show both updates.

**Write register left out of the search** (``pipeline_no_write_search``).
QP 8 issues in cycle 1, QP 0 in cycles 2 to 6, and QP 8 again in cycle 7.
The write of cycle 1's event is at the bank in cycle 7 while the read of
cycle 6's event (QP 0, same bank) takes the port, so it parks at the end of
cycle 7. The QP 8 event in A in cycle 7 does not see it and reads the old row.
Bench scenario: two QPs of one bank, an event on QP X, and an event on QP X at
distance 6 while a read of the other QP collides with X's write.

**Matched entry drained early** (``pipeline_no_entry_lock``). QP 8's write
parks in the buffer, and a later event on QP 8 matches it in A. Its read is
suppressed, so bank 0 is idle and drains that very entry before the read
reaches D. Bench scenario: a parked write to QP X, then an event on QP X while
no other read uses the bank, so the bank drains in the cycles between A and D.

**Replaced entry drained with its old word** (``pipeline_no_replace_lock``).
An event on QP 0 issues in cycle 1, five on QP 8 in cycles 2 to 6, one on
QP 0 in cycle 7, four on QP 8 in cycles 8 to 11, one on QP 2 in cycle 12 and
one on QP 0 in cycle 13. QP 0's write of cycle 1's event parks in entry 0 in
cycle 7 behind the QP 8 read, and the QP 0 event of cycle 7 matches it. That
event's own write-back replaces entry 0 in cycle 13, while R reads bank 2 and
bank 0 is idle. In the variant the entry also drains in that cycle and writes
its old word to the bank, and the QP 0 event in A in cycle 13 skips the
draining entry, reads the old word from bank 0 and misses the update of cycle
7's event. In the design the replaced entry does not drain, so that event
matches the entry. Bench scenario: this sequence, with the result of the last
event showing both earlier updates on QP 0. In the one-bank layout
(``pipeline_one_bank_no_replace_lock``) the trace is the same with cycle 12
idle instead of the QP 2 event.

**Draining entry matched** (``pipeline_search_draining``). An event on QP 0
issues in cycle 1, five on QP 8 in cycles 2 to 6, one on QP 2 in cycle 7 and
one on QP 0 in cycle 8. QP 0's write parks in entry 0 in cycle 7 behind the
QP 8 read. In cycle 8, R reads bank 2, so bank 0 drains entry 0 while the QP 0
event in A matches it. Its read is suppressed and D finds the entry gone. In
the design that event reads bank 0 in cycle 9 and must include the update of
cycle 1's event.

**Replace and drain in one bank** (reached in the one-bank layout, no
fault). QP 0, QP 8 and QP 16 are all in bank 0. An event on QP 0 issues in
cycle 1, five events on QP 8 in cycles 2 to 6, an event on QP 0 in cycle 7,
four events on QP 16 in cycles 8 to 11, nothing in cycle 12, and an event on
QP 8 in cycle 13. QP 0's write of cycle 1's event parks in entry 0 in cycle 7
behind the QP 8 read, and the QP 0 event of cycle 7 matches that entry. QP 8's
write of cycle 6's event parks in entry 1 in cycle 12 behind a QP 16 read. In
cycle 13, R is empty, the write-back of cycle 7's event replaces entry 0, and
entry 1 drains into bank 0. The QP 8 event in A in cycle 13 does not match
the draining entry and reads bank 0 in cycle 14. Its result must include the
five earlier updates on QP 8, and a later event on QP 0 must include both
updates on QP 0.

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

**Timer left running on a failed QP** (``messages_exhaust_armed_timeout_dropped``).
The QP fails with its timer armed and every later timeout is dropped, so the
sweep finds the entry expired again and again and the entry is never
disarmed. The trace is a liveness loop, not a shortest one. Bench scenario:
with one packet outstanding and the timer armed, INJECT a double-bit error
into the QP's context and let the timer expire. The first timeout must return
an ERROR completion with status ECC and disarm the timer, and once the timeout
queue has emptied no further timeout may issue on that QP.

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
   even when the bank is free. It is not a direct write, so another entry of
   the same bank can drain in that cycle. The replaced entry itself does not
   drain in that cycle.
#. A write parks only into an entry that was free at the start of the cycle.
   The collision prediction counts the entries free at the start of the cycle,
   less one when the write now at the bank parks into a new entry, and does not
   count an entry that drains in the same cycle. The row of W's write counts
   as buffered when it has an entry or when the write now at the bank goes to
   that row.
#. The drain is chosen before A searches, and A does not match the entry that
   drains. An entry is locked while its read is in R and in D. One entry
   drains per cycle, and the order among unlocked entries is free.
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
out, and the sweep appears only as a sequencer stall. Liveness at full rate
(8-entry timer queues) is checked in the one-bank layout only, in its own
run, because the liveness search more than doubles the run time. The
two-bank full-rate run checks every safety property and the deadlock rule.
Throughput is not checked.

The symmetry reduction and the undefined fields of the pipeline model leave
out no behavior, as described under Reductions above. They change only the
names in a trace.

The model's drain and hold rules cover the design's but are wider in two
places. When both entries can drain, either may, while the design drains the
lowest-numbered one. The collision prediction holds issue only when the read
takes the bank and W's row is not buffered, while the arbiter holds on every
predicted write of another QP to the read's bank when no entry is spare. One
narrowing is left out. The design keeps the entry of the QP that the write
register holds from draining even when that register holds no valid write
(after a load whose write-back was cancelled, or while the pipeline is idle),
until the register loads another QP. This only delays drains.
