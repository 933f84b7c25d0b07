Holbaek-TPE specification
=========================

Holbaek-TPE is the RDMA transport event pipeline of one 400GbE port. It takes
receive events from the header parser and doorbells from the doorbell engine,
reads the queue pair (QP) context of each event, checks and updates its
transport state, and sends ACK, NAK, SEND and retransmit requests to the packet
builder and completions to the host interface. It issues one event per core
cycle at 900 MHz, including back-to-back events on one QP, and a response
leaves at most 8 cycles after its event was accepted. We build it in ASAP7 as
one flat block of about 48,000 standard cells and 20 SRAM macros.

What the block shows at its ports and registers is the contract in
"Holbaek-TPE interface", which gives the bit formats, the event rules and the
register map. This page describes how the block meets that contract and how it
is laid out. Figures marked as estimates rest on the typical-only Liberty view
of the SRAM macros or on planning numbers, and the measured figures are in the
run table under runs/.


Pipeline
--------

Every event goes through the same stages after it is accepted at a port.
Nothing stalls after stage A. The arbiter decides every hold-off before it
issues an event, so the stage registers have no stall input, and the only
control with a high fanout is the valid bit of each stage.

=====  ===============  ==========================================================
Cycle  Stage            Work
=====  ===============  ==========================================================
0      accept           Handshake at ``rx_`` or ``db_``. The event is written into
                        that port's two-entry input buffer.
1      A, arbitrate     Pick one source. Compare its QP with the events in R, D, C,
                        U and W (hazard tags). Search the write buffer and the
                        write that the write register presents to the bank in
                        this cycle. Check output and timer queue credits, and
                        predict whether the next write needs a buffer entry.
2      R, address       Bank enable, row address and write enable go to the
                        macros through the collar muxes. The macros sample at the
                        end of the cycle.
3      D, data          Macro access (218 ps), local and final bank select and
                        write-buffer select, into the 256-bit read register.
4      C, correct       SEC-DED check and correction of both codewords. Bypass
                        select for distances 2 to 5.
5      U, update        Bypass select for distance 1, PSN compare, window add,
                        event-type select. New context and response descriptor.
6      W, write         SEC-DED encode into the write register, which goes to the
                        bank or the write buffer in the next cycle. The response
                        is formatted into its output queue and the timer command
                        is pushed.
7      out              ``pb_valid`` or ``cq_valid`` is high from the output
                        queue's register.
=====  ===============  ==========================================================

A response therefore leaves 7 cycles after its event is accepted when nothing
contends, one cycle inside the bound of 8. An event taken on the clock edge
that ends cycle 0 gives ``pb_valid`` or ``cq_valid`` in cycle 7.

Issue order between waiting sources is a configuration command first, then a
timeout, then receive and doorbell events in round-robin.


Bypass and write elimination
----------------------------

A read issued in R cannot see the writes of the five events ahead of it,
because their writes reach the bank after the read samples. The arbiter
therefore tags each event with the distance to the youngest older event on the
same QP that is still in R, D, C, U or W (distance 1 to 5). The updated context
comes over the bypass instead of from the bank.

U keeps a four-deep history of its own output register (h1 to h4, the
contexts that U produced 1, 2, 3 and 4 cycles earlier). In C, an event at
distance 2, 3, 4 or 5 takes h1, h2, h3 or h4 in place of the corrected read
data. Only distance 1 is left for U, where a 2:1 mux selects U's own output
register. That mux, the 24-bit PSN compare, the 24-bit window add and the
event-type select form the single-cycle update loop, which cannot be pipelined.

Distance 5 needs care. Take event E0 on QP 8 (bank 0), four events on other
QPs, then E5 on QP 8. In cycle 6, E0 is in W while E5 is in A. E0's write
reaches bank 0 in cycle 7, the cycle in which E5 reads bank 0 in R, so the
write would park in the write buffer after E5's search had already missed it,
and E5 would read the old row. Because A also compares with W, E5 is tagged
with distance 5 and takes h4 (E0's new context) in C. At distance 6 the write
is already in the write register when the later event is in A, so the A-stage
search finds it, either in the bank or in the buffer entry that it parks in at
the end of that cycle.

An event loses its write-back, and its timer command, when a younger event on
the same QP issues while it is in R, D, C, U or W. A match in W cancels the
write register load in that same cycle. So only the last event of a run of
back-to-back hits writes, and it carries the updates of the whole run. Its
write enable depends on nothing else, so a dropped timeout, a discarded packet
or a QUERY at the end of a run still writes the context it holds.

An eliminated event sends no timer command and returns its timer queue credit
at W. The context on the bypass carries a timer-pending bit (and the arm or
disarm it owes), so the last event of a run sends the run's net timer command
even when it changes nothing itself.


Write buffer
------------

The context banks are single-port. A write that meets a read of the same bank
parks in the write buffer, ``WB_DEPTH`` entries of flops (6, fixed at the first
synthesis). Each entry holds a bank, a row and the 256-bit encoded word, and a
row has at most one entry. A write to a buffered row always replaces that
entry's data, even when its bank is idle. Such a replace is not a direct write
and does not use the bank port, and the replaced entry does not drain in that
cycle, but another entry of the same bank may. A write that meets the read in R
takes the lowest entry that was free at the start of the cycle. At most one
entry drains per cycle, the lowest-numbered one whose bank has neither a read
in R nor a direct write and that no read in R or D has matched. The entry of
the row held in the write register does not drain either, even once that
write has gone, so the last write of a burst that parks stays in its entry
until the register loads another row. No port shows this, because a read of
that row is served from the entry. The drain is decided at the start of the
cycle.

The search in A compares the row with every entry and with the write in the
write register, because that write may park at the end of the same cycle. A
read whose row is buffered suppresses its bank read and carries the entry's
index to D, where that entry is selected. The entry is locked from the cycle
in which A matches it until the read has passed D, so a bank whose read was
suppressed drains only its other entries. A does not match an entry that
drains in the same cycle, and its read goes to the bank instead, which holds
the drained word by the time R reads it.

The arbiter knows the bank and row of the write that W will present in the
next cycle. It predicts whether that write collides with the read it is about
to issue, and holds issue when the write would need an entry and none is free.
The prediction counts the entries free at the start of the cycle, less one
when the write now at the bank parks in a new entry. An entry that drains in
the same cycle does not count as free. With uniform traffic a read and a write
meet in one bank in about one cycle in eight, and the buffer drains quickly.
When all traffic hits one bank, every event needs a read and a write of that
bank, so once the buffer is full the block falls to about half rate. Nothing
is lost. Every park is counted in ``wb_parks``.


Output credits
--------------

Each output queue has 8 entries (192 bits for ``pb_``, 128 bits for ``cq_``).
Every issued event reserves one entry in each queue in A, and frees it in W
when it has no response for that queue, or when its response leaves the port.
Issue holds when a queue has no unreserved entry, so a low ``pb_ready`` or
``cq_ready`` stops the arbiter and never a stage.

The depth follows from the loop. An entry reserved in cycle 1 is free again at
the earliest after its response leaves in cycle 7, so one event per cycle needs
7 entries, and 8 leave one cycle of slack.


Units
-----

======================  ===========================================================
Unit                    Contents
======================  ===========================================================
``tpe_rx_if``,          Port interfaces, each a ``tpe_input_buffer`` of two entries
``tpe_db_if``           with registered ready. The parser port has only a mux
                        between pin and flop.
``tpe_arbiter``         Round-robin between receive and doorbell, with priority for
                        configuration and timeout events. Hazard tags, write-buffer
                        search, collision prediction, output and timer credits.
``tpe_ctx_bank``        The 16 context macros behind their collars, the local pair
                        mux (kept as its own gates) and final bank select, read
                        register, write register, INJECT flip register.
``tpe_write_buffer``    ``WB_DEPTH`` entries, row search, drain scheduling.
``tpe_ecc_check``,      (128,120) SEC-DED check and correction, and encode.
``tpe_ecc_encode``
``tpe_update``          Bypass select and the update loop. PSN and window checks,
                        ACK coalescing, credits, retry and error state, timer
                        commands.
``tpe_output``          Response formatting, the two output queues, port registers.
``tpe_timer``           The four timer macros, a command queue and read-modify-write
                        sequencer per macro, the sweep, the timeout queue.
``tpe_ahb``             AHB-Lite slave on ``fab_clk``. Staging, command, status and
                        result registers. ``tpe_ahb_reset_responder`` gives the
                        ERROR response while the fabric logic is in reset.
``tpe_cfg_cdc``         Four-phase request and acknowledge between the fabric and
                        core domains, with held data.
``tpe_counters``        The 12 core-domain counters of "Holbaek-TPE interface",
                        section Counters.
``tpe_mbist``           March controller at core speed, comparators behind the
                        first flops, done and fail.
``tpe_init``            Clears every context and timer row after core reset.
``tpe_reset_sync``      Reset synchronizer per domain, two plain flops and two
                        delay flops, with a port reset one edge ahead of the
                        logic reset. Bypassed by ``test_mode``.
wrappers                ``tpe_clock_gate`` (ICG with test enable), ``tpe_sync`` (two
                        flops), ``tpe_sram_256x128`` and ``tpe_sram_256x64`` (macro
                        and collar).
======================  ===========================================================


Timer table
-----------

Every QP has a 32-bit timer entry. Two QPs share a 64-bit row of a
``fakeram_256x64`` macro, so every timer write is a read-modify-write, which
``tpe_timer`` owns.

=====  ========  ==============================================================
Bits   Name      Meaning
=====  ========  ==============================================================
31     armed     the entry can expire
30:23  gen       the context's ``gen`` when the timer was armed or disarmed
22:0   deadline  tick at which the timer expires
=====  ========  ==============================================================

The row is QP[10:3], the macro QP[2:1], and QP[0] picks bits 31:0 (0) or 63:32
(1). A tick is 16 core cycles, and ``now`` is a 23-bit tick count from the end
of core reset. An entry is expired when it is armed and
``((now - deadline - 1) mod 2^23) < 2^22``, that is, when ``now`` has passed the
deadline by less than half the count's range. An expired entry stays visible
for 2^22 ticks (about 75 ms), far longer than one sweep. The retry count is
kept in the context and not in the timer entry, because only the update unit
reads it.

An ACK never writes the timer, since ACK progress is recorded in the context.
The timer is written only when a POST arms it (nothing was outstanding), when a
TIMEOUT is processed (re-arm or disarm; a TIMEOUT on a QP out of RTS, or one
that reads a double-bit error, disarms), and by SETUP, which disarms it. Every
arm, re-arm and disarm increments ``gen`` in the context and writes it into the
entry, so a queued or repeated timeout carries an old generation and is dropped.
Only the last event of a same-QP run sends a command, with the run's net state.
A timeout must reach issue before ``gen`` has moved 2^8 times since the sweep
read its entry, and a timer command must leave its queue within the same
bound, or an old generation could match again. The priority of timeouts and
the 8-entry queues keep both far inside this bound.

**Command queues.** Each timer macro has its own 8-entry command queue. The
arbiter reserves one entry in queue QP[2:1] for every event it issues, and the
entry is freed when the event leaves W without a command, or when the command
leaves the queue. The credit check uses the counts at the start of the cycle.
An entry is held for 6 cycles from issue to the earliest pop, so 7 entries
keep one event per cycle on one macro and 8 leave one spare. The timer never
refuses a push.

Each macro's sequencer spends two macro cycles on a read-modify-write, and
issues the read of the next command in the cycle between. It merges commands to
the row that it holds. The sweep reads each macro in that macro's free cycles
and gets at least one cycle in eight, so all 256 rows of a macro are read
within 256 x 8 = 2,048 cycles. An expired entry pushes a timeout event (QP and
gen) into a 4-entry timeout queue toward the arbiter. When that queue is full
the sweep retries the entry and does not skip it.

Because each macro has its own queue, only traffic that arms timers on QPs of
one macro (one value of QP[2:1]) faster than its sequencer takes commands,
about one in two cycles, can hold issue, in the same way as bank-skewed
traffic.


Memories
--------

=================  ===================  =====  ===============================================
Memory             Macro                Count  Organization
=================  ===================  =====  ===============================================
QP context         ``fakeram_256x128``  16     Bank = QP[2:0], row = QP[10:3]. Each bank is two
                                               macros side by side (lo holds context bits
                                               119:0, hi the rest). Each macro word is one
                                               (128,120) codeword. 224 of the 240 data bits
                                               are context, and the other 16 are zero.
Timer              ``fakeram_256x64``   4      Row = QP[10:3], macro = QP[2:1], half-word =
                                               QP[0].
Write buffer       flops                1      ``WB_DEPTH`` x (bank, row, 256-bit word)
Output queues      flops                2      8 x 192 bits and 8 x 128 bits
Timer queues       flops                4      8 commands each
=================  ===================  =====  ===============================================

The macros are 16.72 x 84 um and 16.72 x 42 um. Every signal pin is on M4 along
one long edge (read data in the lower 37 um, write data above it, then address,
enables and clock at the top). They block M1 to M4 only, so M5 to M7 pass over
them. Their Liberty view is typical only, so sign-off derates them by 10%, and
every figure that depends on them is an estimate. Access is 218 ps and setup
and hold are 50 ps in that view.

The flow finds the macros by instance name. The context macros are
``u_ctx_bank.g_bank[b].u_sram_lo`` and ``u_sram_hi`` (bank b = QP[2:0]), and
the timer macros ``u_timer.g_macro[m].u_sram`` (m = QP[2:1]), each holding
``u_macro``.

After core reset ``tpe_init`` writes zero to every row of all 20 macros at
once, which takes 256 cycles. A zero word is a valid codeword and a disarmed
timer entry, so every QP starts in RESET with no timer.


ECC
---

Each context macro word is a (128,120) SEC-DED codeword. Bits 119:0 hold data
and bits 127:120 the check bits (seven Hamming bits and an overall parity
bit). C checks and corrects
both codewords in one cycle. W encodes both before the write register.

A single-bit error is corrected and counted in ``ecc_corrected``. A double-bit
error in either codeword is counted in ``ecc_uncorrectable``, and the event
takes the context as read but with state ERROR. Errors in a word that the
event replaced with a bypass are not counted. The responses to both cases are
in "Holbaek-TPE interface", section Configuration commands.

For test, INJECT arms a one-shot flip register in ``tpe_ctx_bank`` for one QP.
The next write of that QP's context inverts up to two stored bits (0 to 255)
on its way into the bank or the write buffer. The register holds one armed
injection at a time, and a new INJECT replaces one that has not been used.


Configuration commands and clock-domain crossing
------------------------------------------------

Software writes the staging registers and then COMMAND on the AHB-Lite slave
(``fab_clk``). The command crosses to the core on a four-phase request and
acknowledge, and the core copies the whole command (opcode, QP, index, 224-bit
data, inject bits) into its own registers, so that a fabric reset cannot change
it while it runs. The copy is taken in the first cycle in which the
synchronized request is high and kept only if the request is still high three
cycles later, because a fabric reset clears the staged data on the same edge
at which the request falls. COUNTER, INJECT
and unknown opcodes complete at once in the core. SETUP and QUERY enter the
arbiter as configuration events with the highest priority, and complete when
they leave W, with the new or current context as result. The core holds the
result and raises the acknowledge. The fabric side copies the result into
RESULT0 to RESULT6 when it sees the acknowledge rise, and drops the request.
The core drops the acknowledge when it sees the request low.

The command and result are held for the whole handshake, so only the request,
the acknowledge, the core's active flag and STATUS.core_ready pass through
``tpe_sync`` synchronizers. AHB-Lite transfers never wait on the core. A command
written while the core is in reset, initializing or busy gets an ERROR
response.

The handshake survives a reset of either side.

* The core records a fall of the request while it works on a command, and that
  command then completes without an acknowledge, so the next rise is always a
  new command.
* The fabric side's copies of the core's acknowledge, active flag and ready
  level are synchronizers without reset, so STATUS is right in the first
  cycle after a fabric reset, and no request rises while the core still works
  on a command from before it.
* After a core reset, a request that is still high is taken as a new command
  and runs again after initialization. Every command is idempotent, so this
  does no harm.

Every crossing is constrained with ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``, never with clock groups. The bound is 1,000 ps,
below one core period. Held data has at least two core periods from the request
edge before the core's copy register samples it, and at least two fabric
periods on the way back, so the bound leaves a full period of margin. The reset
pins are asynchronous inputs and get the same kind of bound into the first
flop of their synchronizer.


Clocks, resets and modes
------------------------

========  ===================================  ============================
Clock     Period                               Uncertainty
========  ===================================  ============================
core_clk  1.111 ns in func and mbist,          setup 33 ps, hold 8 ps
          10 ns in shift
fab_clk   2.5 ns in func and mbist,            setup 75 ps, hold 8 ps
          10 ns in shift
========  ===================================  ============================

The two clocks are asynchronous. Each reset pin (``core_rst_n``,
``fab_rst_n``, active low) goes through a ``tpe_reset_sync`` in its own
domain, on assertion as well as release. It has two plain flops and two delay
flops. The second plain flop gives the port reset, which clears the registers
that drive the ready and valid ports and ``mbist_done``. The logic reset
follows one edge later, so those ports fall, each still from its own
register, on exactly the edge at which the logic enters reset, three or four
cycles after the pin falls. Both resets end together, and the block leaves
reset two or three cycles after the pin rises. The delay flops also turn a
one-cycle pulse at the second flop into one cycle of logic reset. The clock
must run for reset to take effect. All other flops use a synchronous reset,
because no ASAP7 scan flop has an asynchronous one, and pure datapath
registers qualified by a valid bit have none. With ``test_mode`` high, both
resets come straight from the pin.

=============  ===================================================================
Reset          Effect
=============  ===================================================================
core alone     ``rx_ready``, ``db_ready``, ``pb_valid``, ``cq_valid`` and
               ``mbist_done`` go low. Queued events, responses and commands are
               lost. After release, ``tpe_init`` clears every context and timer
               (256 cycles), and only then do ``rx_ready``, ``db_ready`` and
               STATUS.core_ready rise. The fabric registers are untouched.
fabric alone   INJECT, STAGE, RESULT and COMMAND registers clear.
               ``ahb_hreadyout`` stays high except in the first cycle of an
               ERROR, and every NONSEQ or SEQ transfer selected during reset
               gets the two-cycle ERROR from a small self-clearing responder
               that fabric reset does not hold; IDLE and BUSY transfers get
               OKAY.
               Core traffic is untouched, and a command in flight runs to its end
               without delivering its result. STATUS is right in the first
               cycle after reset.
=============  ===================================================================

The responder's one state flop has no reset. It clears in the cycle after an
ERROR and in every cycle in which no transfer is selected.

======  ==========================================  ====================
Mode    Case analysis                               Clocks
======  ==========================================  ====================
func    scan_en 0, test_mode 0, mbist_mode 0        both functional
shift   scan_en 1, test_mode 1, mbist_mode 0        both at 10 ns
mbist   scan_en 0, test_mode 0, mbist_mode 1        both functional
======  ==========================================  ====================

``test_mode`` and ``mbist_mode`` are static and change only while
``core_rst_n`` is low.


Ports
-----

The bit formats are in "Holbaek-TPE interface", sections Ports to Registers.

=====================  ======================  ====  =====  ========  =======================
Interface              Prefix                  Pins  Edge   Clock     Budget, in and out
=====================  ======================  ====  =====  ========  =======================
Receive header parser  ``rx_``                 162   west   core_clk  722 ps
Doorbell engine        ``db_``                 130   north  core_clk  450 ps
Packet builder         ``pb_``                 194   east   core_clk  555 ps
Completions            ``cq_``                 130   east   core_clk  500 ps
AHB-Lite slave         ``ahb_``                86    south  fab_clk   1,250 ps
Test                   ``scan_``, ``test_``,   37    south  core_clk  own, in shift and mbist
                       ``mbist_``
Clocks and resets                              4     south
=====================  ======================  ====  =====  ========  =======================

The budget of an interface is its input delay and its output delay, including
the ready signal that runs against the data. Budgets count from the mean clock
arrival at the port registers. Minimum input and output delays are zero. The
block has 743 signal pins.


Floorplan
---------

**Size.** The core holds the macros and the synthesized cells at 53% starting
utilization, and the die is 1.6 times as wide as tall.

The block is planned at about 48,000 cells. The limits plan 96,000 cells,
twice that estimate, because sign-off's size check allows 1.5 times the planned
figure and should stop only gross growth. The count against the estimate is
kept in the README (49,870 cells after synthesis of release 1.1, 3.9% over).

* Macros: 16 x 16.72 x 84 = 22,472 um2 and 4 x 16.72 x 42 = 2,809 um2, so
  25,281 um2 in all.
* First synthesis (``WB_DEPTH`` 6): 31,788 um2 of cells and macros, so
  6,507 um2 of cells.
* Core: 31,788 / 0.53 = 59,977 um2, which on the row and site grid is
  311.04 x 192.78 um (59,962 um2, 53.0%). With a 2.16 um margin the die is
  315.360 x 197.100 um.

The outline was set from the first synthesis and is fixed in the flow
settings. Cells then fill about a fifth of the area outside the macros
(6,507 of 34,682 um2). After placement, with scan flops, buffers and taps, the
design area is 33,224 to 33,415 um2 with the macros, so cells take about 23%
(runs of "Global-route congestion: bank pairs in one column, timer stacks at
the east edge"). The rest is left for the channels and the 256-bit buses.

**Macros.** The context banks stand in four columns, two in the west and two
in the east, and column k holds bank 2k in the north row and bank 2k+1 in the
south row. Each local 2:1 read mux joins one such pair, so both of its banks
put their read data out at the same channel mouth on the middle band. A bank
is a mirrored pair of macros whose pin edges face a shared channel of 15 um
(``MY`` and ``R0`` in the north, ``R180`` and ``MX`` in the south), with the
read-data pins at the end nearest the middle band. The back-to-back macros of
neighbouring columns sit 1 um apart under a placement blockage. The timer
macros stand in two stacks of two at the east edge, with an 8 um pin channel
facing west to the east columns, so no context bus crosses a timer macro.

* Bank width: 16.72 + 15 + 16.72 = 48.44 um. Two columns: 2 x 48.44 + 1 =
  97.88 um.
* Core width: 97.88 (west) + 90.56 (centre column) + 97.88 (east) + 8 (timer
  pin channel) + 16.72 (timer stack) = 311.04 um.
* Height: a bank and a timer stack are both 84 um tall, so the middle band is
  192.78 - 2 x 84 = 24.78 um.

This leaves a cross of free core. The middle band runs from the parser pins on
the west to the output pins on the east, and the centre column (90.6 um) from
the doorbell pins on the north to AHB-Lite and test on the south.

**Channel width.** A bank has 2 x 267 = 534 signal pins (256 read data, 256
write data, 2 x 11 address, enables and clock). We used the vertical tracks of
the ASAP7 technology LEF (``asap7_tech_1x_201209``), M5 at a 48 nm pitch and M7
at 64 nm (M6, horizontal, is 64 nm). A 15 um channel has 15 / 0.048 = 312 M5
and 15 / 0.064 = 234 M7 tracks, 546 in all, or about 490 once straps and pin
access take the same tenth that leaves 330 of 364 in 10 um. That is fewer than
534, so the channel cannot take every wire alone.

* The write bus (256 wires) arrives over the macros on M6 and drops straight
  onto the write-data pins, so it uses no length of channel track.
* Read data can also run on M5 and M7 over the bank's own macros, which have
  about 348 + 261 = 609 tracks each.
* The channel then carries at most 256 read-data and 22 control wires, 278 of
  about 490 tracks (57%), beside the collar muxes and hold buffers.

Rows in a 15 um channel get tap cells, which rows under 14 um would not. The
local pair mux halves the read wires that turn from a column toward the read
register. Synthesis would merge it into the final bank select and pull read
data across the neighbouring columns, so it is kept as its own gates.

**Congestion.** The global route still carries overflow. With five rip-up
rounds, the first placement left 5,031 gcells of overflow, this floorplan
666, and this floorplan with the pair mux kept, as the RTL now has it, 48
(runs of "Global-route congestion: bank pairs in one column, timer stacks at
the east edge"). What is left is mostly the write bus entering the columns
beside the centre column.

==========================  =============================================================
Region                      Logic
==========================  =============================================================
West arm                    Parser input buffers, next to the ``rx_`` pins
Centre, west                Arbiter, hazard tags, doorbell input buffers under ``db_``
Centre                      Read register, write buffer, ECC, update unit
Centre, east and east arm   Output queues and port registers, timer unit
Centre, south               AHB-Lite, CDC, counters, MBIST controller, reset synchronizers
==========================  =============================================================

**Pins.** Each interface sits on its edge, centred on the arm of the cross that
leads to its logic. West and east pins use M4 and M6, north and south pins M5,
on every second track. That gives 1 / 0.096 + 1 / 0.128 = 18.2 pins per um on
the west and east edges and 1 / 0.096 = 10.4 on the north and south.

=====  ====  =================  =============================
Edge   Pins  Interfaces         Edge length used
=====  ====  =================  =============================
west   162   ``rx_``            8.9 um of the 24.8 um band
north  130   ``db_``            12.5 um of the 90.6 um column
east   324   ``pb_``, ``cq_``   17.8 um of the 24.8 um band
south  127   AHB-Lite, test,    12.2 um of the 90.6 um column
             clocks, resets
=====  ====  =================  =============================


Power grid
----------

Standard-cell rows get M1 and M2 rails. The core grid has straps on M5 and M6
and wide straps on M8 and M9, with the block's supply pins on M9. The macros
and their 2 um halo have a grid of their own, whose M5 straps cross the
macros' M4 supply pins and join M8 directly. The core grid's M5 and M6 straps
stop at the halo, so there are no M6 straps over the macros, where M6 is the
only horizontal layer left to signals. Signals use M1 to M7 only, so M8 and M9
carry nothing but power.

The static IR drop must stay within 3% per rail, which is 21 mV at 0.70 V and
19 mV at the slow corner's 0.63 V. The macros are taken at 5 mW per
``fakeram_256x128`` and 3 mW per ``fakeram_256x64`` (estimates), which gives
16 x 5 + 4 x 3 = 92 mW, or 146 mA at 0.63 V. Cell power comes from the
sustained workload run's activity. The drop is measured from the M9 pins, so
the chip top's drop to those pins adds to it (see "Holbaek-TPE integration
notes", section Power and IR drop, which also gives the drop that sign-off
measured on release 1.1).


Clock tree
----------

Both clocks enter on the south edge. The core tree drives about 9,000 flops
and the 20 macros. The fabric tree is small and stays in the south centre.
Clock gates sit at the leaves, one per register of 32 bits or more that shares
a load enable. The output queues' port registers are the exception: their
enable comes from the ready input within the cycle, so each is gated in eight
slices with a gate each. One gate over all 192 bits sat so early in the tree
that the enable missed the gate's setup by about 55 ps at SS.

The macros hang on the core tree about 50 ps ahead of the flops (estimate). At
the fast corner a scan flop and a collar mux give about 43 ps of data delay,
against 50 ps of macro hold plus 8 ps of uncertainty, so with a common clock
all 2,504 macro inputs would fail hold by 15 ps. With the macro clock 50 ps
early they pass with about 35 ps. The cost falls on the R-stage paths into the
macros, which keep 1,111 - 33 - 50 - 50 = 978 ps for clock-to-output, collar
mux and wire. The context read gains the same 50 ps.

The tree is built in three parts. Each clock gate is split into ICGx4 copies
that drive at most 16 registers within 20 um, placed at their registers' centre,
so the gates sit at the leaves of one tree with the ungated registers. Only the
branches that arrive early are padded, up to the median register. The macros
are taken off the tree while it is built and get a trunk of their own from the
clock port, repeated every 90 um or less, with a driver and delay cells at
each clock pin that set its lead. In release 1.1 the core tree has 69.1 ps of
skew and 372.2 ps of mean insertion at SS at the CTS stage, and the macros lead
the mean register by 44.8 to 67.0 ps at SS and 23.7 to 43.7 ps at FF. Hold at
the macro inputs passes at every corner in sign-off.

The port registers are kept near the mean clock arrival, because the port
budgets count from it.


Test
----

**Scan.** Synthesis uses plain flops, and a script swaps in ASAP7 scan flops
(``SDFH``, QN output only). Placement stitches them into at most 16 chains of
at most 650 flops, each chain in one clock domain, which gives
16 x 650 = 10,400 flops of capacity against about 9,000 flops. Clock gates take
``scan_en`` on their test enable, and the reset synchronizers are not scanned.

Because a chain holds one domain, the fabric flops (about 540, mostly the 224
staging and 224 result bits) take one chain, and the core flops get the other
15, 15 x 650 = 9,750. The first estimate of 9,000 flops assumed one timer
command queue, and the four queues of 8 commands of 36 bits add about 860. The core then
has about 9,300 flops against 9,750 (95%, estimate). The first synthesis
confirms the count before ``WB_DEPTH`` is set, and each write-buffer entry
costs 268 flops.

**Memory BIST.** Each collar adds one 2:1 mux on a macro's address, write
data, write enable and chip enable, and nothing on read data. ``tpe_mbist``
runs March C- (10N, N = 256 rows) at core speed, and its comparators sit behind
the first flops after the macros.

* The context banks are read one bank per cycle through the bank select into
  the read register, so a read element takes 8N cycles.
* The first write element goes to every bank at once, N cycles.
* In each read-then-write element, banks 0 to 6 are written in the cycle that
  reads the next bank. Bank 7 is written alone in a ninth cycle per row,
  because all banks share one BIST address bus and a single-port macro is not
  bound to return the old word in a cycle that writes it. A read-then-write
  element therefore takes 9N cycles.
* Context array: N + 4 x 9N + 8N = 45N = 11,520 cycles. The testbench's
  ``mbist`` run measures 11,529 cycles from the ``core_rst_n`` rise to
  ``mbist_done``, which leaves 471 cycles (3.9%) against 12,000.
* The timer macros run in parallel through their own read registers. They are
  read in the cycle that reads context bank 0 and written in the next cycle.

No read is compared from a macro in a cycle in which that macro is written.
Nine cycles per row is the least that one address bus and one read register
allow, because eight reads of a row take eight cycles and the bank read last
must still be written at that row in a later cycle.

In BIST the controller's address and enables leave its own flops and pass the
collar muxes in cycle t. The bank's 256 bits sit in the read register in cycle
t+2, and the timer macros' read data is valid in t+2 too. ``mbist_done`` rises
within 12,000 cycles of the ``core_rst_n`` rise, with ``mbist_fail`` valid. The
routed design has no test logic between any macro's read data and its first
flop.


Targets and budgets
-------------------

Timing is signed off at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.
SLVT cells make up at most 32% of the cells, and LVT is unrestricted. The
figures below are planning figures and derivations. The measured ones are in
the run table under runs/.

=====================  ==============================================================
Item                   Budget
=====================  ==============================================================
Parser input to flop   1,111 - 722 - 33 = 356 ps, less setup and OCV. ``rx_ready``
                       has the same 356 ps from clock to pin.
Doorbell               1,111 - 450 - 33 = 628 ps
Packet builder         1,111 - 555 - 33 = 523 ps
Completions            1,111 - 500 - 33 = 578 ps
AHB-Lite               2,500 - 1,250 - 75 = 1,175 ps
Context read           218 x 1.1 = 240 ps access, about 70 ps of wire, bank and
                       write-buffer select and setup, about 460 ps of
                       1,111 - 33 + 50 = 1,128 ps (estimate)
Update loop            2:1 bypass, 24-bit compare, 24-bit add, select, about
                       600 ps of 1,078 ps at SS (estimate)
Flops                  about 9,000 at first estimate, about 9,860 with four timer queues,
                       against 16 x 650 = 10,400 (estimate)
MBIST                  45N = 11,520 of 12,000 cycles, 11,529 in the ``mbist`` run
Response latency       7 of 8 cycles
Static IR drop         3% per rail, with macro power as estimated above (not yet
                       analysed)
=====================  ==============================================================

The testbench prints ``events_per_kcycle`` from the sustained workload run
(at least 1,000), ``response_latency_cycles`` from the run with no contention
(at most 8), and ``mbist_cycles`` from the MBIST run (at most 12,000).


Protocol models
---------------

The transport's ordering and replay rules and the pipeline's bypass, write
buffer and timer credits are checked in two small Rumur (Murphi) models. They
are described, with what they check, what they leave out and the bench
scenarios that came from them, in "Protocol models". The write-buffer, credit
and timer rules above are the ones that the models needed. The rules also hold
only under two conditions outside the block.

* A packet must leave the network before the sender's ``sq_psn`` has moved
  2^23 past it. An older duplicate would arrive ahead of ``epsn`` by the
  window or more, where the rules can no longer recognize it.
* The remote requester must set ``ackreq`` on the last packet of each message.
  With ``ack_limit`` above 1, a message whose last packet ends short of the
  limit is otherwise acknowledged only after a timeout and a retransmission,
  which counts a retry. The packet builder does the same for the block's SEND
  and RETX requests.
