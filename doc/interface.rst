Holbaek-TPE interface
=====================

This is what the block shows at its ports and registers. A testbench written
from this page alone should be able to predict every response. Where two
requests can meet on one queue pair (QP), address or resource, the outcome is
given, or the order is stated to be free.

All PSN arithmetic is modulo 2^24. For a context, ``out = sq_psn - una_psn``
is the number of packets sent and not yet acknowledged.

Ports
-----

================  ===  =====  ==========  ==================================================
Port              Dir  Width  Clock       Use
================  ===  =====  ==========  ==================================================
core_clk          in   1                  core clock, 900 MHz
core_rst_n        in   1      async       core reset, active low
fab_clk           in   1                  fabric clock, 400 MHz, asynchronous to core_clk
fab_rst_n         in   1      async       fabric reset, active low
rx_valid          in   1      core_clk    receive event offered
rx_ready          out  1      core_clk    receive event taken (registered)
rx_data           in   160    core_clk    receive event
db_valid          in   1      core_clk    doorbell offered
db_ready          out  1      core_clk    doorbell taken (registered)
db_data           in   128    core_clk    doorbell
pb_valid          out  1      core_clk    request to the packet builder
pb_ready          in   1      core_clk    packet builder takes the request
pb_data           out  192    core_clk    request
cq_valid          out  1      core_clk    completion
cq_ready          in   1      core_clk    host interface takes the completion
cq_data           out  128    core_clk    completion
ahb_hsel          in   1      fab_clk     AHB-Lite slave select
ahb_haddr         in   12     fab_clk     byte address
ahb_htrans        in   2      fab_clk     transfer type
ahb_hwrite        in   1      fab_clk     write
ahb_hsize         in   3      fab_clk     size; only 32-bit transfers are supported
ahb_hready        in   1      fab_clk     previous transfer complete
ahb_hwdata        in   32     fab_clk     write data
ahb_hreadyout     out  1      fab_clk     transfer complete
ahb_hresp         out  1      fab_clk     ERROR response
ahb_hrdata        out  32     fab_clk     read data
scan_en           in   1      core_clk    scan shift enable, also the clock gates' test enable
scan_in           in   16     core_clk    scan chain inputs
scan_out          out  16     core_clk    scan chain outputs
test_mode         in   1      static      scan test: resets come straight from the pins
mbist_mode        in   1      static      memory BIST instead of traffic
mbist_done        out  1      core_clk    memory BIST finished
mbist_fail        out  1      core_clk    memory BIST found a fault (valid with mbist_done)
================  ===  =====  ==========  ==================================================

Every valid/ready port follows the usual rule: a transfer happens on a rising
clock edge where both are high, and a source holds valid and data until then.
Ready never depends combinationally on valid. Each of ``rx_ready`` and
``db_ready`` comes straight from a register. ``test_mode`` and ``mbist_mode``
are static: they may change only while ``core_rst_n`` is low. ``scan_in`` and
``scan_out`` carry the scan chains only after scan insertion, and ``scan_out``
is low in the RTL.

Receive event (``rx_data``)
---------------------------

=========  =========  =============================================================
Bits       Name       Meaning
=========  =========  =============================================================
23:0       qpn        destination QP; bits 10:0 select one of 2,048 QPs, 23:11 are ignored
31:24      opcode     0x00 REQ, 0x01 REQ_LAST, 0x10 ACK, 0x11 NAK; any other value is dropped
55:32      psn        packet sequence number
71:56      length     payload bytes (REQ_LAST: carried into the completion)
72         ackreq     the requester asks for an ACK now
73         solicited  carried into the completion of a REQ_LAST
79:74                 unused
87:80      credit     ACK only: the responder's credit count
111:88     msn        ACK only: the responder's message sequence number
159:112               parser fields that the block ignores
=========  =========  =============================================================

REQ is a request packet that does not end a message (SEND or WRITE, first or
middle). REQ_LAST ends one (last or only). ACK and NAK are responses that our
requester receives. NAK here is always the sequence-error NAK, and its psn is
the PSN that the responder expects next. The remote requester must set ackreq on the last
packet of every message. Otherwise, with ack_limit above 1, a message whose
last packet ends short of the limit is acknowledged only after the remote's
timeout and a retransmission. The packet builder that takes this block's SEND and
RETX requests must do the same, since ``pb_data`` carries no ackreq field.

The PSN rules hold only while a packet leaves the network before the sender's
``sq_psn`` has moved 2^23 past it.

Doorbell (``db_data``)
----------------------

=========  ======  =============================================================
Bits       Name    Meaning
=========  ======  =============================================================
23:0       qpn     QP; bits 10:0 are used
31:24      opcode  0x01 POST; any other value is dropped
47:32      npkts   packets in the message to send
63:48      tag     work request tag, returned in the SEND request or the error completion
127:64             fields that the block ignores
=========  ======  =============================================================

Packet builder request (``pb_data``)
------------------------------------

=========  ===========  ========================================================
Bits       Name         Meaning
=========  ===========  ========================================================
7:0        type         0x01 SEND, 0x02 RETX, 0x03 ACK, 0x04 NAK
31:8       qpn          local QP, zero-extended
55:32      dest_qpn     from the context
79:56      psn          SEND: first PSN; RETX: first PSN to send again; ACK: PSN acknowledged; NAK: PSN expected
95:80      count        SEND and RETX: packets; ACK and NAK: zero
119:96     msn          ACK and NAK: the context's msn; SEND and RETX: zero
127:120    credit       ACK: the context's rq_credits; otherwise zero
143:128    pkey         from the context
159:144    tag          SEND: the doorbell's tag; otherwise zero
173:160    dest_handle  from the context
191:174                 zero
=========  ===========  ========================================================

Completion (``cq_data``)
------------------------

=========  =========  ==========================================================
Bits       Name       Meaning
=========  =========  ==========================================================
7:0        type       0x01 SEND_DONE, 0x02 RECV, 0x03 ERROR
31:8       qpn        local QP, zero-extended
55:32      psn        SEND_DONE: the new una_psn; RECV: the packet's PSN; ERROR: see the rules
79:56      msn        SEND_DONE: the ACK's msn; RECV: the new msn; ERROR: zero
95:80      info       RECV: length; ERROR from a doorbell: its tag; otherwise zero
103:96     status     0 OK, 1 RETRY_EXCEEDED, 2 ECC, 3 QP_NOT_READY, 4 WINDOW_FULL, 5 NO_CREDIT, 6 BAD_REQUEST
104        solicited  RECV: the packet's solicited bit; otherwise zero
127:105               zero
=========  =========  ==========================================================

Queue pair context
------------------

Each of the 2,048 QPs has a 224-bit context. SETUP loads it from the staging
registers and QUERY returns it in the result registers, in this layout.

=========  ===========  ========================================================
Bits       Name         Meaning
=========  ===========  ========================================================
1:0        state        0 RESET, 1 RTS (ready to send), 2 ERROR
25:2       sq_psn       next PSN to send
49:26      una_psn      oldest unacknowledged PSN
73:50      epsn         PSN expected by our responder
97:74      msn          messages received by our responder
113:98     window       send window and receive window, in packets
121:114    credits      messages that the remote receiver can take
129:122    rq_credits   credits that our responder advertises in ACKs
133:130    ack_limit    in-order packets per coalesced ACK (0 behaves as 1)
137:134    ack_cnt      in-order packets since the last ACK
138        nak_sent     a sequence NAK is outstanding
141:139    retry_limit  timeouts without progress before the QP fails
144:142    retry_cnt    timeouts without progress so far
152:145    gen          timer generation, kept by hardware
153        progress     an ACK or NAK moved una_psn since the timer was last armed
169:154    timeout      retransmit timeout, in ticks of 16 core cycles
193:170    dest_qpn     remote QP number
209:194    pkey         partition key
223:210    dest_handle  address handle for the packet builder
=========  ===========  ========================================================

After a core reset every context is zero, so every QP is in RESET.

Event processing
----------------

Events are processed one at a time in issue order, and each sees the updates of
every event issued before it. An event produces at most one packet builder
request and at most one completion. In every rule below, a field that is not
named keeps its value.

An RX, doorbell or timeout event on a QP whose state is not RTS is dropped and
counted in ``dropped``, except a POST, which returns an ERROR completion with
status QP_NOT_READY, psn = sq_psn and the doorbell's tag. Such a timeout also
disarms the timer, ``gen += 1``, whatever its generation. An event with an
unknown opcode is dropped and counted in ``dropped``, unless its context has a
double-bit error.

REQ and REQ_LAST (our responder). Let ``d = psn - epsn``.

* ``d == 0``, in order: ``epsn += 1`` and ``nak_sent = 0``. A REQ_LAST also
  sets ``msn += 1`` and returns a RECV completion (psn, the new msn, length,
  solicited). With ``n = ack_cnt + 1``, if ackreq is set or ``n >= ack_limit``,
  an ACK request goes out (psn of this packet, the new msn, credit =
  rq_credits) and ``ack_cnt = 0``; otherwise ``ack_cnt = n``.
* ``1 <= d < window``, ahead of the expected PSN: counted in ``psn_errors``.
  If ``nak_sent`` is clear, a NAK request goes out (psn = epsn, msn) and
  ``nak_sent = 1``; otherwise nothing goes out.
* ``d >= 2^23``, a duplicate: counted in ``psn_errors``. An ACK request goes
  out at once (psn = epsn - 1, msn, credit = rq_credits) and ``ack_cnt = 0``.
* any other ``d`` (ahead by the window or more): counted in ``psn_errors``
  only. Nothing goes out and nothing changes.

ACK (our requester). Let ``a = psn - una_psn``. If ``a < out``, then
``una_psn = psn + 1``, ``progress = 1``, ``credits`` takes the ACK's credit
field, and a SEND_DONE completion returns (psn = the new una_psn, msn = the
ACK's msn). Otherwise the ACK is stale and is counted in ``psn_errors``.

NAK (our requester). Let ``a = psn - una_psn``. If ``a < out``, then
``una_psn = psn``, ``progress = 1`` when ``a > 0``, and a RETX request goes out
(psn, count = ``out - a``, in 16 bits). Otherwise it is counted in
``psn_errors``.

POST, with ``n = npkts``. The first rule that applies decides.

1. ``n == 0``: ERROR completion, status BAD_REQUEST, psn = sq_psn, tag.
2. ``out + n > window``: ERROR completion, status WINDOW_FULL, psn = sq_psn, tag.
3. ``credits == 0`` and ``out > 0``: ERROR completion, status NO_CREDIT,
   psn = sq_psn, tag.
4. Otherwise a SEND request goes out (psn = sq_psn, count = n, tag), then
   ``sq_psn += n`` and ``credits -= 1`` unless ``credits`` is zero. If ``out``
   was zero, the timer is armed: ``gen += 1``, ``retry_cnt = 0``,
   ``progress = 0``.

With nothing outstanding, a POST goes out even with no credits left, so that
the remote's ACK brings its current count, and ``credits`` stays at zero
until then.

TIMEOUT, carrying the generation ``g`` that armed the timer, on a QP in RTS.
The first rule that applies decides.

1. ``g != gen``: dropped and counted in ``dropped`` (stale or repeated).
2. ``out == 0``: the timer is disarmed, ``gen += 1``. Nothing goes out.
3. ``progress == 1``: the timer is armed again, ``gen += 1``, ``retry_cnt = 0``,
   ``progress = 0``. Nothing goes out.
4. ``retry_cnt == retry_limit``: ``state = ERROR``, ``gen += 1``, the timer is
   disarmed, and an ERROR completion returns with status RETRY_EXCEEDED and
   psn = una_psn. Counted in ``retry_exceeded``.
5. Otherwise ``retry_cnt += 1``, ``gen += 1``, ``progress = 0``, the timer is
   armed again, and a RETX request goes out (psn = una_psn, count = out).

Every arm, re-arm and disarm increments ``gen``, so a timeout that was queued
before it is dropped by rule 1. An ACK never touches the timer: a timer that
is left armed when everything is acknowledged expires once and is disarmed by
rule 2. A timer that is armed when the QP leaves RTS by a double-bit error
expires once and is disarmed by the timeout that follows, so every processed
timeout leaves its entry re-armed or disarmed.

Timer
-----

Arming sets the QP's deadline to ``now + timeout`` ticks, where a tick is 16
core cycles and ``now`` counts ticks from the end of core reset. The timer unit
sweeps every QP at least once in 2,048 core cycles, and an armed entry whose
deadline has passed (``now > deadline``) sends a TIMEOUT event. A timeout
therefore arrives between
``16 * timeout`` and ``16 * (timeout + 1) + 2,100`` core cycles after the event
that armed it was issued, when nothing holds issue. An expired entry can send
further TIMEOUT events until the first one is processed. Those carry the same
generation and are dropped. Because the sweep can also read an entry just
before a queued re-arm reaches it, the number of timeouts counted in
``dropped`` is not predictable from the ports. On a QP that is not in RTS each
of them also disarms the timer and adds one to ``gen``, so ``gen`` is not
predictable either until the next SETUP. When no other command waits for
the QP's timer macro (QP bits 2:1), one expiry gives exactly one TIMEOUT event.

Configuration commands
----------------------

Software writes the staging registers, then COMMAND. The command crosses to the
core, runs, and leaves its result in RESULT0 to RESULT6. STATUS.busy is set
from the COMMAND write until the result is in place.

=========  ===============================================================
Opcode     Effect
=========  ===============================================================
1 SETUP    Loads the QP's context from STAGE0 to STAGE6, except that ``gen``
           becomes the old value plus one and ``retry_cnt``, ``progress``,
           ``ack_cnt`` and ``nak_sent`` become zero. The timer is disarmed.
           The result is the new context.
2 QUERY    The result is the QP's context. Nothing changes.
3 COUNTER  RESULT0 takes counter ``index``; RESULT1 to RESULT6 are zero.
4 INJECT   Arms error injection: the next write of the QP's context to its
           bank inverts the stored bits that INJECT names. The result is zero.
           One injection is armed at a time, and a new INJECT replaces one
           that has not been used yet. A bit named in both fields is inverted
           once.
=========  ===============================================================

SETUP and QUERY are events on the QP like any other. They issue ahead of
waiting receive and doorbell events, see the updates of every event issued
before them, and every event issued after them sees their update.

The next write of a context goes out when the last event of a run on that QP
passes the end of the pipeline. To make a test read a corrupted word, send an
INJECT, one event on the QP, wait 20 cycles, then another event. An
event whose read needed a single-bit correction, in either codeword or both,
adds one to ``ecc_corrected``. A double-bit
error in either codeword is counted in ``ecc_uncorrectable``, the context is
taken as read but its state becomes ERROR, and an RX, doorbell or timeout event,
whatever its opcode, returns an ERROR completion with status ECC and psn zero
and is otherwise dropped (not counted in ``dropped``). A timeout event also
disarms the timer, ``gen += 1``. The flipped bits stay in the context. A SETUP on such a context works normally. A QUERY returns it with
state ERROR. An error in a word that the event does not use, because a newer
update reached it through the bypass, is not counted.

Stored bit ``i`` (0 to 255) is bit ``i mod 128`` of the codeword of the low half
(context bits 119:0) for ``i < 128`` and of the high half otherwise. Bits 119:0
of a codeword hold its data bits and bits 127:120 its check bits.

Registers
---------

The AHB-Lite slave answers every transfer in one cycle with OKAY, except the
ERROR responses below, which take two cycles as the protocol requires
(``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high). Only 32-bit
transfers at word addresses are supported. Unmapped addresses read zero and
ignore writes. Bits that a register does not define read zero, and COUNTER
indices 12 to 15 return zero.

=======  ========  ===  ========================================================
Offset   Name      R/W  Contents
=======  ========  ===  ========================================================
0x000    ID        R    0x54504501
0x004    STATUS    R    bit 0 core_ready, bit 1 busy
0x008    COMMAND   R/W  bits 3:0 opcode, bits 26:16 qp, bits 31:28 counter index
0x00C    INJECT    R/W  bits 7:0 first stored bit, bit 8 its enable, bits 23:16 second
                        stored bit, bit 24 its enable
0x010    STAGE0    R/W  context bits 31:0, and so on up to
0x028    STAGE6    R/W  context bits 223:192
0x040    RESULT0   R    result bits 31:0, and so on up to
0x058    RESULT6   R    result bits 223:192
=======  ========  ===  ========================================================

A write to COMMAND starts a command only when STATUS.core_ready is set and
STATUS.busy is clear; otherwise it gets an ERROR response and changes nothing.
A write to INJECT or a STAGE register while busy gets an ERROR response and
changes nothing, so the staged command cannot change under the core. RESULT
registers keep the last result until the next command completes. The
opcodes 0 and 5 to 15 complete at once with a zero result.

Counters
--------

Every counter is 32 bits, counts in the core domain, wraps, and is cleared only
by core reset.

=====  ==================  ================================================
Index  Name                Counts
=====  ==================  ================================================
0      rx_events           transfers accepted on ``rx_``
1      db_events           transfers accepted on ``db_``
2      timeout_events      TIMEOUT events issued
3      pb_responses        transfers on ``pb_``
4      cq_completions      transfers on ``cq_``
5      psn_errors          as named in the rules above
6      dropped             as named in the rules above
7      ecc_corrected       corrected single-bit errors
8      ecc_uncorrectable   double-bit errors
9      retry_exceeded      QPs failed by retry exhaustion
10     stall_cycles        cycles in which an accepted receive or doorbell
                           event, a command or a timeout waited to issue and
                           none issued
11     wb_parks            context writes that parked in the write buffer
=====  ==================  ================================================

Throughput and latency
----------------------

One event issues per core cycle, including back-to-back events on one QP, as
long as the output queues drain and no bank or timer macro is overloaded. With
``pb_ready`` and ``cq_ready`` high and nothing else waiting, a response is
transferred 7 cycles after its event was transferred: an event taken on the
clock edge that ends cycle 0 gives ``pb_valid`` or ``cq_valid`` in cycle 7.
The bound is 8.

Issue order between waiting sources is: a configuration command, then a
timeout, then receive and doorbell in turn. When a receive event and a
doorbell wait together, either may issue first, and the second sees the first's
update. Within each of ``pb_`` and ``cq_`` responses leave in issue order.
There is no order between the two.

A deasserted ``pb_ready`` or ``cq_ready`` never drops a response. Each issued
event holds one entry in each output queue until it leaves or turns out to
need none, so the block stops issuing, then stops accepting, once a queue has
no free entry.

Events that all hit one bank, or that arm timers on QPs of one timer macro
(the same QP bits 2:1), can make the block issue less than one event per cycle.
Nothing is lost.

Resets
------

``core_rst_n`` is synchronized to ``core_clk`` on both edges, so the core logic
enters reset on a clock edge three or four cycles after the pin falls, and
leaves it two or three cycles after the pin rises. On the edge at which it
enters reset, ``rx_ready``, ``db_ready``, ``pb_valid``, ``cq_valid`` and
``mbist_done`` fall, each from its own register, and every queued event,
response and command is lost, and so is an INJECT that has not been used. Transfers taken in the cycles between the pin
falling and the core logic entering reset are lost too. After reset ends, every context and timer is
cleared in 256 cycles (initialization), and only then do ``rx_ready``,
``db_ready`` and STATUS.core_ready rise. A core reset never disturbs the fabric
registers. A command that was running is executed again after initialization
if the fabric still requests it, which is harmless because every context is
zero then. STATUS.core_ready falls a few fabric cycles after the core
enters reset, and a command accepted before it falls waits for initialization
and then runs.

``fab_rst_n`` is synchronized to ``fab_clk`` the same way. While the fabric
logic is in reset, every NONSEQ or SEQ transfer to the block gets the
two-cycle ERROR response, and IDLE and BUSY transfers get OKAY.
``ahb_hreadyout`` is high except in the first cycle of each ERROR, and reads
return zero. Reset clears the INJECT, STAGE, RESULT and COMMAND registers. After a fabric reset, STATUS.busy reads set only until the core side has
finished a command that was in flight, whose result is not delivered, so a
command can be written in the first cycle after the reset when none was. A fabric reset never disturbs traffic on the core ports, and a command
that was in flight still runs to its end.

With ``test_mode`` high, both resets come straight from their pins, and the
port registers above fall on the first clock edge after the pin.

Memory BIST
-----------

With ``mbist_mode`` high when ``core_rst_n`` rises, the block runs March C- on
all 20 macros instead of initializing, with ``rx_ready`` and ``db_ready`` low.
``mbist_done`` rises within 12,000 core cycles of the ``core_rst_n`` rise, with
``mbist_fail`` high if any read differed from the pattern. Both stay until the
next core reset. The contents of the memories are then undefined, so a core
reset with ``mbist_mode`` low must follow before traffic.
