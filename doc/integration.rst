Holbaek-TPE integration notes
=============================

Holbaek-TPE is delivered to the chip top as a hard macro, one for each 400GbE
port. These notes describe release 1.1: the database that ``make final``
built from a clean checkout of commit 59eeb42, with the ECO stage of commit
0e206ad, and whose ``make signoff`` at commit 58a4c6a ended in SIGNOFF PASS
(run record "Release 1.1"). Its pins sit on the same edges and layers as
release 1.0's, but in other places along each edge. Timing, power and IR drop rest on the
SRAM macros' typical-only view, so every figure of them below is an estimate.
The ports, registers and event rules are in "Holbaek-TPE interface", and the
design and its floorplan in "Holbaek-TPE specification".


Outline and pins
----------------

The die is 315.360 x 197.100 um (62,157 um2), with the core at 311.04 x 192.78
um inside a 2.16 um margin. Signals use M1 to M7 inside the block, and the
supply pins are M9 straps. The block has 743 signal pins, each on the edge of
its interface:

=========  =======================================  ==============  =====
Edge       Pins                                     Layers          Count
=========  =======================================  ==============  =====
west       ``rx_``                                  M4, M6          162
north      ``db_``                                  M5              130
east       ``pb_``, ``cq_``                         M4, M6          324
south      ``ahb_``, test, clocks and resets        M5              127
=========  =======================================  ==============  =====

Each interface is centred on the arm of the free core that leads to its logic
(the middle band on the west and east, the centre column on the north and
south). The pins lie in the order that gave the shortest wires inside, not in
bit order, so the top routes each bus to the positions given in the pin order
view (``views/tpe_top_pin_order.txt``). It lists each edge in order, clockwise
from the north-west corner, with every pin's name, layer, position and
interface. A copy that the top places mirrored (``MY``) has its west and east
edges exchanged, and the pins of its north and south edges in reverse order.


Clocks and resets
-----------------

==============  ===============================================================
Pin             Requirement
==============  ===============================================================
``core_clk``    1.111 ns (900 MHz) in func and mbist, 10 ns in shift. Its
                jitter must fit within the block's 33 ps of setup and 8 ps of
                hold uncertainty.
``fab_clk``     2.5 ns (400 MHz) in func and mbist, 10 ns in shift. It is
                asynchronous to ``core_clk``, and 75 ps of setup uncertainty
                and 8 ps of hold are allowed for.
``core_rst_n``  Active low, asynchronous to the clock. It is synchronized on
                assertion as well as release, so ``core_clk`` must run while
                it is low, and a pulse must last at least three core cycles.
``fab_rst_n``   The same, on ``fab_clk``.
==============  ===============================================================

The block's clock trees are built from its clock pins. The top balances its
own registers that talk to the block to the insertion delay below, the mean
arrival at the block's port registers, measured by sign-off from the clock pin:

==========  ========  ==================  =========================
Clock       Corner    Mean insertion      Port registers, spread
==========  ========  ==================  =========================
core_clk    SS        336.8 ps            26.0 ps of 55.6 allowed
core_clk    TT        256.9 ps            24.7 ps
core_clk    FF        212.5 ps            23.7 ps
fab_clk     SS        154.5 ps            16.0 ps of 125 allowed
fab_clk     TT        114.0 ps            12.1 ps
fab_clk     FF        91.1 ps             9.4 ps
==========  ========  ==================  =========================

The SRAM macros are clocked ahead of the registers inside the block, and
their clocks do not reach the ports.

Each domain enters reset on a clock edge three or four cycles after its pin
falls, and leaves it two or three cycles after the pin rises. On the edge at
which the core enters reset, ``rx_ready``, ``db_ready``, ``pb_valid``,
``cq_valid`` and ``mbist_done`` fall, each from its own register, and
transfers taken between the pin falling and that edge are lost.

Each reset may be applied alone. A core reset alone loses every queued event,
response and command, clears every context and timer in 256 cycles after it
ends, and only then raises ``rx_ready`` and ``db_ready``. It never disturbs the
fabric registers, and the AHB-Lite slave keeps answering. A fabric reset alone
gives every NONSEQ or SEQ transfer the two-cycle ERROR response while it lasts,
and IDLE and BUSY transfers get OKAY. It never disturbs traffic on the core
ports. With ``test_mode`` high both resets come straight from their pins. The
details are in "Holbaek-TPE interface", section Resets. ``test_mode`` and ``mbist_mode`` are static and may change only
while ``core_rst_n`` is low, and ``scan_en`` must be low outside scan shift.


Port budgets
------------

The block is constrained with the external delays below, in the func and mbist
modes. The top's logic may use this much of the period outside the block, and
the block keeps the rest less its clock uncertainty. Delays count from the mean
clock arrival at the block's port registers. Minimum input and output delays
are zero, so the top's hold at the block's inputs is met by the block itself.

=================  ========  ===========================  ==========================
Interface          Clock     Outside, input and output    Inside the block
=================  ========  ===========================  ==========================
``rx_``            core_clk  722 ps                       1,111 - 722 - 33 = 356 ps
``db_``            core_clk  450 ps                       628 ps
``pb_``            core_clk  555 ps                       523 ps
``cq_``            core_clk  500 ps                       578 ps
``ahb_``           fab_clk   1,250 ps                     2,500 - 1,250 - 75 = 1,175 ps
=================  ========  ===========================  ==========================

The ready outputs ``rx_ready`` and ``db_ready`` come straight from registers.
``pb_ready`` and ``cq_ready`` go into the output queues and never into the
stages. Within the queues they reach the port registers' clock gate enables
in the same cycle, which is what their 523 and 578 ps inside are spent on.
scan_in, scan_out, mbist_done and mbist_fail are timed in every mode.
scan_en, test_mode and mbist_mode are constant in each mode and are not timed,
so the top's test timing must cover their changes.


Timing margins
--------------

Worst slack of the block alone, from sign-off with extracted parasitics and
5% OCV, in every mode and at each corner (estimates, since the macros'
timing view is typical only). The worst setup path at SS runs from the
arbiter's write-buffer hit register to the write data of bank 0, and the
worst hold paths at FF run from ``rx_data`` to the receive buffer's entries.

=======  ==========  ==========  ===========  ==========  ===========  ==========
Corner   func setup  func hold   shift setup  shift hold  mbist setup  mbist hold
=======  ==========  ==========  ===========  ==========  ===========  ==========
SS       +12.1 ps    +16.4 ps    +746.9 ps    +16.4 ps    +12.1 ps     +16.4 ps
TT       +117.7 ps   +12.2 ps    +833.1 ps    +12.2 ps    +117.7 ps    +12.2 ps
FF       +167.1 ps   +7.1 ps     +874.1 ps    +7.1 ps     +167.1 ps    +7.1 ps
=======  ==========  ==========  ===========  ==========  ===========  ==========

The block holds at least 6 ps of hold slack at every corner, because hold
inside a block can read a few picoseconds worse in flat timing at the top than
in the block alone. The
top needs no hold margin of its own for paths inside the block, but should time
the block flat once with the routed netlist and SPEF and confirm it.


Two copies on the SmartNIC
--------------------------

The 2x400GbE SmartNIC carries two copies, one for each port, built from the
same views. Each copy has its own parser, doorbell, packet-builder and
completion ports and its own AHB-Lite slave. The two slaves need separate
4 KB windows in the fabric's address map, and software tells them apart by
address, because their ID registers read the same.

The copies share no state, and each may be reset alone, so one port can be
recovered without disturbing the other. They may share clock sources, and each
copy's clock pins are balanced as above. The top budgets IR drop for both,
each with its own current, and its power analysis counts each copy with its
own workload.


Power and IR drop
-----------------

The block has one supply net, ``VDD``, and one ground, ``VSS``, both as wide
straps on M9. The top's grid must land on them along their length.

On the bench's sustained workload at TT, one copy draws 156.9 mW, of which 143.2 mW
are the macros' stated figures (5 mW per ``fakeram_256x128`` and 3 mW per
``fakeram_256x64``) and 2.7 mW leakage. Two copies draw about 314 mW.

The specification holds the block's static IR drop within 3% per rail,
measured from ideal supplies at its M9 pins. Sign-off measured 1.31% on VDD
(9.2 mV) and 0.83% on VSS. In the chip the top's drop from the bumps to those pins adds
to the block's own, so the chip's IR-drop limit is shared between the two
levels. The block keeps its 3% share, so the top must hold its own drop to each
copy's pins within the chip's limit less 3%. With a chip limit of 5%, for
example, the top's grid may drop at most 2% to either copy. The measured drop
leaves the block 1.7 points of its share unused, which the top may take only
after the two levels are analysed together.


Scan
----

Each copy has 16 scan chains of at most 650 flops, each chain in one clock
domain: 15 on ``core_clk`` and chain 15 on ``fab_clk``. ``scan_in[i]`` feeds
chain i and ``scan_out[i]`` ends it. The lengths, domains and controls are in
the test port description (``views/tpe_top_test_ports.txt``).

* ``test_mode`` high makes both resets come straight from their pins, so the
  tester controls them.
* ``scan_en`` high shifts the chains and enables every clock gate.
* Both clocks run at 10 ns during shift.
* The reset synchronizers are not scanned.

The top may chain the two copies' 32 chains into its own, or bring them out
separately.


Memory BIST
-----------

Each copy tests its own 20 macros at core speed.

1. Hold ``core_rst_n`` low and set ``mbist_mode`` high.
2. Release ``core_rst_n`` with ``core_clk`` at 1.111 ns.
3. Wait for ``mbist_done``, which rises within 12,000 core cycles of the
   ``core_rst_n`` rise (11,529 in the testbench's ``mbist`` run and in the gate
   simulation of the routed netlist). ``rx_ready`` and ``db_ready`` stay low.
4. Read ``mbist_fail``, which is high if any read differed from the pattern.
   Both outputs hold until the next core reset.
5. Hold ``core_rst_n`` low, set ``mbist_mode`` low, and release it. The memory
   contents are undefined after BIST, and this reset clears them before
   traffic.

Both copies may run at once.


Hand-off views
--------------

Every view comes from the release database. The text views are committed in
``views/``, each with a first line that names the script that wrote it, and
every full sign-off compares them with the ones that make has just built.

=====================  ==================================  ===================================
View                   Models                              Leaves out
=====================  ==================================  ===================================
GDS                    The routed layout, with the SRAM    Nothing; built, not committed
                       macros and standard cells merged
LEF abstract           Outline, pins with layer and        Inner routes, which are
(``tpe_top.lef``)      position, obstructions on M1 to     obstructions; antenna figures,
                       M9, supply pins on M9               since the kit states no rules
Pin order              Each edge in order, with name,      Nothing beyond the LEF
                       layer, position and interface
Liberty, SS, TT, FF    Port arcs: setup and hold of the    Inner paths; the test controls
(``tpe_top_slow.lib``  inputs, clock-to-output, with the   (no arcs); hold of the resets;
and the others)        block's clock insertion included    the unread input bits; power
Routed netlist         The final design, scan flops and    Parasitics (in the SPEF)
                       memory collars included
SPEF                   Parasitics of the routed design,    Coupling; one rule set for all
                       one file per corner                 three corners, so alike
SDC                    One file per mode (func, shift,     Nothing; budgets refer to a pin
                       mbist): clocks, budgets, case       inside the block, so read with
                       analysis, reasons for crossings     the netlist, not the Liberty
Test port description  Scan chains (length, ``scan_in``    The patterns, which come from the
                       and ``scan_out`` bit, domain,       top's test flow
                       shift clock), controls and their
                       values per mode, MBIST pins,
                       sequence and cycle count
=====================  ==================================  ===================================

Each Liberty model is written by a timing run with only its own corner loaded,
because with several corners loaded every file gets the slow clock-to-output.
Its SDC leaves out the driving cell of the clock ports, which would otherwise
add about 25 ps to every arc. The models' clock-to-output includes the block's
clock tree (336.8 ps of mean insertion at SS), so the top must time them with
propagated clocks. With ideal clocks OpenSTA takes that insertion off. The
Liberty area is the cells' and macros' area, not the footprint of the LEF
(62,157 um2). ``make check-views`` reads every view back: the LEF in OpenROAD,
the netlist and each Liberty in OpenSTA each in a session of its own, the SDCs
on the netlist, the pin order against the LEF and the test port description
against the netlist and scan report.


Estimates
---------

The SRAM macros have a typical view only, which every corner reads with a 10%
derate on its delays. So every timing figure above (margins, insertion, the
Liberty models' arcs) is an estimate, and so are the power, which takes the
macros' stated figures, and the IR drop, which follows from it. The area,
outline, pins, wire length, DRC and LVS do not rest on that view.


Build targets
-------------

=================  ==============================================================
Target             Builds
=================  ==============================================================
``make ci``        The test command: sign-off's lock, design, bench, coverage and
                   mutant checks beside the flow through placement, the
                   floorplan and early checks on the placed database, and the
                   project's own checks with each one's failing case
``make signoff``   The release rebuilt: the whole flow to GDS, the hand-off
                   views and their read-back, the own checks on the final
                   netlist, and the full sign-off
``make views``     The hand-off views above, from the final database
=================  ==============================================================
