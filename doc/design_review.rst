Holbaek-TPE design review
=========================

The plan was reviewed before any design work, by reviewers who had no part in
it and got only the requirements and the plan. They worked concrete cases
through it step by step (area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards), recomputed its budgets, and reported only faults that
they could show with a failing case. R1 to R9 come from the first round. C1 to
C6 come from a second round on the plan as fixed after the first. Every fix
below is part of "Holbaek-TPE specification". Later work that changes the
architecture gets the same review.

The covering tests are runs of the top-level testbench, named as in its
``+test=`` argument (workload, latency, mbist, bank_skew, backpressure,
core_reset, fab_reset, ahb, ecc, timeout, hazards, random), the pipeline model
of "Protocol models", and run records under runs/. A finding counts as covered
only once its run passes. R1 to R6, R8 and C1 to C6 are covered by bench runs
that pass on the RTL, and R7 and R9 by the routed layout and its sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Nothing stalls after A, so each event that may send a timer command
       reserves a queue entry at issue and gets it back 6 cycles later. With 4
       entries, a stream of doorbells or ACKs issues only 4 events in 6 cycles
       (667 per 1,000 cycles).
     - serious
     - 8 entries per queue, sized from the 6-cycle loop like the output queues.
     - workload (mix of doorbells and ACKs, 1,000 events per 1,000 cycles)
   * - R2
     - Back-to-back ACKs on one QP re-arm one timer row every cycle. Each is a
       read-modify-write of a ``fakeram_256x64`` without a write mask, and the
       sweep takes one cycle in eight, so one QP runs at 1/2 to 7/8 of an event
       per cycle.
     - serious
     - ACK progress is kept in the context, and the timer is written only on
       arm, on timeout processing and on SETUP. Only the last event of a run
       sends a command. Each sequencer merges commands to its held row, and
       the sweep runs per macro.
     - workload (back-to-back ACK and doorbell runs on one QP), timeout (no
       retransmission while ACKs advance)
   * - R3
     - QP 8 and QP 16 share bank 0. O (QP 8) writes in the cycle in which F
       (QP 16) reads, and parks at the end of it. E (QP 8, distance 6) is in A
       in that cycle, misses O in the search, reads the stale row, and its
       write later replaces O's entry. In a second case E hits O's entry, its
       read is suppressed, and the idle bank drains that entry before E
       reaches D.
     - serious
     - The A-stage search also compares the write that the write register
       presents in the same cycle. The matched index travels to D, and a
       matched entry is not drained until its read has passed D.
     - hazards (pairs of events on one QP at distances 1 to 8, with a third QP
       in bank 0 colliding), bank_skew, pipeline model (variants without the
       write-register search and without the entry lock)
   * - R4
     - An ACK (gen g to g+1) is followed at distance 1 by a stale timeout
       (gen g). The ACK does not write because a younger event is in flight,
       and the dropped timeout wrote nothing either. The bank keeps the
       pre-ACK context, and the next event repeats completions. A discarded
       out-of-window packet at the end of a run does the same.
     - serious
     - The write enable depends only on the elimination flag. The last event
       of a run always writes the context it holds.
     - hazards (a normal event, then a dropped one at distance 1 to 5, then an
       event on the QP 7, 8 or 10 behind)
   * - R5
     - Command C1 is in the core when a fabric reset pulses. The first access
       after reset writes C2 and raises the request again. The core finishes
       C1 while the request is high and acknowledges it, the fabric takes that
       as C2's acknowledge, so C2 never runs and software reads C1's result.
       Clearing ``ahb_hreadyout`` in reset also stalls the AHB layer.
     - serious
     - The core copies a command when the request rises, and records a fall
       of the request while it works, completing that command without an
       acknowledge. The fabric's copies of the acknowledge and the core's
       active flag have no reset, so no request rises while the core works.
       ``ahb_hreadyout`` stays high in reset and selected transfers get ERROR.
     - fab_reset (reset with a command in flight, then a command in the first
       cycle after reset), core_reset (the same on the core side)
   * - R6
     - After a core reset ``rx_ready`` rises while ``tpe_init`` still clears
       the macros for 256 cycles. An event accepted then waits up to 256
       cycles, which breaks the 8-cycle bound, or reads a row that the sweep
       later clears.
     - serious
     - Initialization is part of reset. The ready outputs and
       STATUS.core_ready rise only when it ends.
     - core_reset (an event offered in the first cycle after reset ends, taken
       only after initialization and answered within 8 cycles), and the check
       of the ready outputs after every reset in all runs
   * - R7
     - A bank's channel faces 534 signal pins. A 10 um channel has about 330
       free M5 and M7 tracks, so its mouth would run at about 160% with the
       collar muxes and hold buffers in the same space. Rows under 14 um also
       get no tap cells.
     - serious
     - Channels of 15 um. Read data also runs on M5 and M7 over the bank's own
       macros, and the write bus arrives over the macros on M6. Both banks of
       each local read mux stand in one column, the pair mux is kept as its
       own gates, the macros carry no M6 straps, and the timer stacks stand
       at the east edge.
     - run record "Release 1.1": global route with no overflow after both
       repairs, and detailed route with no violation after 7 passes, every
       macro pin reached. Sign-off's routing, drc and lvs checks pass on it.
   * - R8
     - Writing every bank at once costs a cycle without a read per row in each
       read-then-write element, so March C- takes 45N (11,520 cycles), only 4%
       inside the bound of 12,000.
     - minor
     - Banks 0 to 6 are written in the cycle that reads the next bank. The
       first fix also wrote bank 7 in the cycle that read it (41N), which
       relied on the macro returning the old word in a read-write cycle, and
       a single-port SRAM need not. Bank 7 is now written alone in a ninth
       cycle per row, so the march is 45N = 11,520 cycles, the least that one
       address bus and one read register allow. The margin is 471 cycles
       (3.9%), and the bench's SRAM models return unknown read data after a
       write cycle, so a read taken in a write cycle fails the mbist run.
     - mbist (11,529 cycles on the RTL)
   * - R9
     - At FF a scan flop and a collar mux give about 43 ps against 58 ps of
       macro hold plus uncertainty when macros and flops share the clock
       arrival, on all 2,504 macro inputs.
     - minor
     - The macros are clocked about 50 ps ahead of the flops.
     - sign-off hold at the fast corner in every mode, which passes on
       release 1.1 (+7.1 ps at FF, run record "Release 1.1"). There the
       macros lead the mean register by 44.8 to 67.0 ps at SS and 23.7 to
       43.7 ps at FF at the CTS stage.
   * - C1
     - Event 0 on QP X is in W while event 5 on X is in A. Its write reaches
       the bank one cycle later, meets event 5's read and parks. A compared
       only R, D, C, U, the buffer and the write already at the bank, so event
       5 read a stale row.
     - serious
     - The hazard tags cover W too (distances 1 to 5). C takes distances 2 to 5
       from the four-deep history of U's output, and a match in W cancels that
       event's write-back in the same cycle.
     - hazards (distance 5 on both ports), pipeline model (the variant
       without the W tag)
   * - C2
     - A QP's timer is armed with gen g and a timeout for it waits in the
       timeout queue. Software runs QUERY and then SETUP with the context it
       read, so gen is loaded as g again. The old timeout passes the
       generation check and raises the retry count or sends a retransmit on the
       newly set-up QP, and the old timer entry stays armed.
     - serious
     - SETUP sets gen to the old value plus one and disarms the timer.
     - timeout (SETUP again on QPs whose timers are armed), and the check of
       every SETUP result in all runs
   * - C3
     - The resets were to assert asynchronously, but every flop has a
       synchronous reset. An assertion that lands mid-cycle reaches some flops
       before an edge and others after it, so the core enters reset in a mixed
       state, and ``rx_ready`` can fall between edges while the parser takes
       it as high.
     - serious
     - Both resets are synchronized on assertion and release through two plain
       flops. Two delay flops start the logic reset one edge after the port
       reset, so ready and valid fall from their own registers on the edge at
       which the logic enters reset.
     - core_reset, fab_reset (each reset alone in mid-traffic, with the ready
       levels checked at each edge after the pin moves)
   * - C4
     - An expired entry can send further timeouts until the first is
       processed, all with the same gen. The first re-arms the timer without
       changing gen, so the second passes the generation check and counts a
       second retry in the same interval, and the QP fails early.
     - serious
     - Every arm, re-arm and disarm increments gen in the context and writes it
       into the timer entry, so duplicates are dropped.
     - timeout (a TIMEOUT held until a second one of the same generation
       waits, then released, and the second dropped)
   * - C5
     - During a fabric reset the logic that would answer with ERROR is held in
       reset. It cannot give the two-cycle ERROR (``ahb_hresp`` high with
       ``ahb_hreadyout`` low, then both high), so a write in that time either
       completes as OKAY and is lost, or breaks the protocol.
     - serious
     - A small responder that fabric reset does not hold gives selected
       transfers the two-cycle ERROR and OKAY otherwise. Its state flop has no
       reset and clears in the cycle after an ERROR and whenever no transfer
       is selected.
     - fab_reset (two-cycle ERROR with zero read data during fabric reset)
   * - C6
     - One command queue served all four timer macros. Doorbells that arm
       timers spread over the four macros fill it, because a macro takes a
       command only every other cycle and two commands in a row for one macro
       block the queue's head. Issue falls below one event per cycle although
       no macro is overloaded.
     - serious
     - Each timer macro has its own 8-entry queue, reserved at issue by
       QP[2:1]. Each sequencer overlaps the next row's read with the current
       row's write and merges commands to the held row.
     - workload, bank_skew, timeout (the sweep under load)


Weaknesses found after the review
---------------------------------

The bench, the protocol models, the layout runs and one-line faults planted
in the RTL turned up the weaknesses below after the review. Each has its test
or fix, or stays open with its reason.

.. list-table::
   :header-rows: 1
   :widths: 5 40 35 20

   * - ID
     - Weakness
     - Fix or test
     - Status
   * - W1
     - A write-buffer replace lets another entry of the same bank drain in
       the same cycle, which the pipeline model did not allow.
     - The pipeline model now does what the RTL does, and the specification
       states the drain rule. The model's default layout never holds two
       entries of one bank, so a one-bank layout (which reaches the case in
       13 cycles) and a hazards case that replaces one entry while another
       drains cover the case itself. An RTL-only probe outside the bench saw
       the hazards case reach it once per run. The bench cannot hold the probe,
       because the same bench runs on the netlist.
     - closed (pipeline model, both layouts; hazards)
   * - W2
     - Bank 7's BIST write relied on the macro returning the old word in a
       read-write cycle.
     - Bank 7 is written alone in a ninth cycle per row (R8). The bench's SRAM
       models give unknown read data after a write cycle, and the old
       sequence fails the mbist run on them.
     - closed (mbist, 11,529 cycles)
   * - W3
     - No run dropped a timeout at distance 5 behind another event on its QP.
     - The hazards run drops a timeout 1 to 5 cycles behind a SETUP on its QP.
       Only a command can overtake a waiting timeout, so the distance cannot
       be set from the ports behind a receive or doorbell event, whose place
       depends on the sweep's timing.
     - closed behind a SETUP; behind a receive or doorbell event not run
   * - W4
     - The sign-off mutant on bit 14 of counter 9 survived, because no run
       reached 16,384 retry exhaustions.
     - The timeout run ends with 16,380 retry exhaustions and checks COUNTER 9
       through the register interface.
     - closed (mutants)
   * - W5
     - The fakeram_256x128 bench model declared a ``string``, which plain
       Verilog readers reject.
     - Both SRAM models are plain Verilog, and the upset is requested by
       plusargs.
     - closed
   * - W6
     - Two mutants survive: the clock pin of timer macro 2's entry 1 gate
       inverted, and the BIST timer chip enable stuck at 1.
     - Argued equivalent by reasoning. On the inverted clock the entry loads
       at the falling edge the word it would take at the next rising edge,
       because its data and enable change only at rising edges, and every
       reader samples at rising edges. The difference is one of timing, which
       a simulation without delays cannot show. The stuck enable adds only
       timer reads whose data no compare takes. Neither argument is proved by
       a tool.
     - open; the mutants check of every sign-off lists both survivors
   * - W7
     - A QP left out of RTS by an uncorrectable context read kept its armed
       timer. The expired entry then sent a TIMEOUT at every sweep until
       software ran SETUP, and each was counted in ``timeout_events`` and
       ``dropped``.
     - A TIMEOUT on a QP out of RTS, and a TIMEOUT that reads a double-bit
       error, disarm the timer with ``gen += 1``, so the expiry gives at most
       one TIMEOUT and the entry ends disarmed. The ecc run sets up one QP
       with a timer of 24 to 60 ticks while every other QP is in RESET, and
       the POST that arms the timer writes a double-bit error into the low
       codeword. The word is then read by a receive event, a second POST, a
       QUERY, or the TIMEOUT itself, one reader per pass. Each pass checks
       through COUNTER 2 and 6 that exactly one TIMEOUT issues by the end of
       the expiry window, dropped or answered with the ECC completion when it
       reads the word, and that none issues in the six sweeps after it. It
       also checks the ECC completion (or the QUERY's ERROR state), one SEND
       and no other response, and a ``gen`` raised by exactly the arm and the
       disarm. With the update unit of release 1.0, each pass reports 12 or
       13 further TIMEOUT events.
     - closed (ecc)
   * - W8
     - The write buffer keeps the entry of the write register's held QP from
       draining even when the register holds no valid write. After a parked
       last write and idle cycles, that entry stays until the register loads
       another QP.
     - No change. It loses no data, and a read of that row is served from the
       entry, so the ports see what the specification gives. Only the drain
       comes later than the drain rule says. The hazards run leaves a
       replace of a parked entry as the last write of the block, idles 200
       cycles, and checks an event and a QUERY on that QP, then the same
       after traffic on other QPs, all through the scoreboard. An RTL-only
       probe outside the bench saw the entry held through both reads and
       drained once the register loaded another QP.
     - closed (hazards); the specification's drain rule now states the held
       row's entry
   * - W9
     - The bench took the port codes, field positions and context layout
       from the RTL's own package, tpe_pkg. A wrong value there changed the
       bench's expectation with the design's, so no run could see it: the
       status code of QP_NOT_READY given as 2 passed every run.
     - The bench imports its own package, tpe_tb_pkg, written from the
       interface's format tables, status codes, command opcodes and counter
       indexes, and no longer reads tpe_pkg. With QP_NOT_READY given as 2
       in tpe_pkg, the workload, latency, core_reset, ecc and random runs
       fail on the completion's status. A sign-off fault plants that change.
       The package's values are copied by hand from the interface, and
       nothing compares the two texts.
     - closed (bench; fault status_qp_not_ready_code)
   * - W10
     - Nothing tested that ``scan_out`` is low in the RTL, as the interface
       says: the main bench leaves it unread, because the gate simulations
       run the same bench on the stitched netlist, where ``scan_out`` ends
       the chains. Driven high, it passed every run. Scan stitching replaces
       the tie cell that drives each ``scan_out`` port buffer, whichever
       value it ties, so the final netlist is the same either way.
     - tpe_test_ports_tb checks ``scan_out`` at every clock edge and every
       change, through reset, functional traffic, scan shift and capture
       with random ``scan_in``, and memory BIST, on the RTL alone. Sign-off
       runs it as an extra bench in its coverage and mutants checks (not
       counted at a release), and ``make check-test-ports`` runs it on its
       own. With ``scan_out`` driven high, its first check fails, and so do
       the coverage and mutants checks of ``make ci``. A sign-off fault
       plants that change.
     - closed (test ports bench; fault scan_out_high)
