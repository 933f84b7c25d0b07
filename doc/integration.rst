Holbaek-TPE integration notes
=============================

Holbaek-TPE is delivered to the chip top as a hard macro, one for each 400GbE
port. The die is 315.360 x 197.100 um (core 311.04 x 192.78 um), fixed from
the first synthesis. Signals use M1 to M7 and the supply pins are on M9. The
ports, registers and event rules are in "Holbaek-TPE interface", and the
design and its floorplan in "Holbaek-TPE specification".


Hand-off views
--------------

Every view comes from one full run of the flow that signs off, and all of them
describe the same routed database.

=====================  ==========================================================
View                   Contents
=====================  ==========================================================
GDS                    The routed layout, with the SRAM macros and standard cells
                       merged in.
LEF abstract           Outline, pins with layer and position, and obstructions.
                       The pins of each interface lie on its edge, placed for
                       wire length and not in bit order, and the supply pins
                       are the M9 straps.
Liberty model          Timing arcs of the ports for the SS, TT and FF corners, one
                       file per corner. Paths inside the block are not in it.
Routed netlist         Verilog of the final design, with scan flops and collars.
SPEF                   Parasitics of the routed design, one file per corner.
                       The kit has one set of extraction rules, so the three
                       files are alike.
SDC                    One file per mode (func, shift, mbist), with the block's
                       clocks, port budgets, case analysis and the written
                       reasons for its crossings.
Pin order              Each edge in order, with every pin's name, layer,
                       position and interface, from the final database.
Test port description  Scan chains with their length, ``scan_in`` and
                       ``scan_out`` bit, clock domain and shift clock, the scan
                       and test controls, and the MBIST pins and sequence.
=====================  ==========================================================

Each Liberty file is written by a timing run with only its own corner loaded,
because with several corners loaded every file gets the slow clock-to-output.
Its SDC leaves out the driving cell of the clock ports, which would otherwise
add about 25 ps to every arc. The top timed with the Liberty model does not
see the block's inner paths. For flat timing the top reads the routed netlist
and links the SPEF under the block's instance path.

The Liberty models are written with the func constraints. The test controls
(``scan_en``, ``test_mode``, ``mbist_mode``) have no arcs, the resets have
setup arcs but no hold, and the input bits that the block leaves unread have
none. The models' clock-to-output includes the block's clock tree (585 ps of
insertion at SS), so the top must time them with propagated clocks. With
ideal clocks OpenSTA takes that insertion off, and pb_data[0] then reads
69.5 ps in place of 654.9 ps. The Liberty area is the cells' and macros' area
(34,138.6 um2), not the footprint of the LEF (62,157 um2). The SDC files give
their port budgets against a register's clock pin inside the block
(``-reference_pin``), so they are read with the routed netlist, not with the
Liberty model. ``make check-views`` reads every view back: the LEF in
OpenROAD, the netlist and each Liberty in OpenSTA each in a session of its
own, the SDCs on the netlist, and it compares the ports of all three views.


Clocks and resets
-----------------

The top must provide these clocks and resets to each copy.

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

Each domain enters reset on a clock edge three or four cycles after its pin
falls, and leaves it two or three cycles after the pin rises. On the edge at
which the core enters reset, ``rx_ready``, ``db_ready``, ``pb_valid``,
``cq_valid`` and ``mbist_done`` fall, each from its own register, and
transfers taken between the pin falling and that edge are lost. After a
fabric reset STATUS is right in the first cycle. Each reset may be applied
alone, and with ``test_mode`` high both come straight from their pins. The effect on the ports is in "Holbaek-TPE
interface", section Resets.
``test_mode`` and ``mbist_mode`` are static and may change only while
``core_rst_n`` is low, and ``scan_en`` must be low outside scan shift.


Port timing budgets
-------------------

The block is constrained with the external delays below, in the func and mbist
modes. The top's logic may use this much of the period outside the block, and
the block keeps the rest less its clock uncertainty. Delays count from the mean
clock arrival at the block's port registers, and the Liberty model's arcs
already include the block's clock insertion delay. Minimum input and output
delays are zero.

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
stages. The test pins are timed only in the shift and mbist modes.


Pin sides
---------

=========  =======================================  ==============
Edge       Pins                                     Layers
=========  =======================================  ==============
west       ``rx_``                                  M4, M6
north      ``db_``                                  M5
east       ``pb_``, ``cq_``                         M4, M6
south      ``ahb_``, test, clocks and resets        M5
=========  =======================================  ==============

Each interface is centred on the arm of the free core that leads to its logic
(the middle band on the west and east, the centre column on the north and
south). A copy that the top places mirrored (``MY``) has its west and east
edges exchanged.


Power
-----

The block has one supply net, ``VDD``, and one ground, ``VSS``, both as wide
straps on M9. The top's grid must land on them along their length.

The specification holds the block's static IR drop within 3% per rail,
measured from ideal supplies at its M9 pins, with the macros at 5 mW per
``fakeram_256x128`` and 3 mW per ``fakeram_256x64`` (estimates, 92 mW per copy)
and the cells at the activity of the sustained workload. In the chip the drop
of the top's grid from the bumps to those pins adds to the block's own, so the
IR-drop limit of the chip is shared out between the two levels. The top must
hold its own drop to each copy's pins within the chip's limit less the block's
3%. With a chip limit of 5%, for example, the top's grid may drop at most 2% to
either copy. The block's own drop has not been analysed yet, so the 3% is a
limit and not yet a result.


Two copies on the SmartNIC
--------------------------

The 2x400GbE SmartNIC carries two copies, one for each port, built from the
same views. Each copy has its own parser, doorbell, packet-builder and
completion ports and its own AHB-Lite slave. The two slaves need separate
4 KB windows in the fabric's address map, and software tells them apart by
address, because their ID registers read the same.

The copies share no state, and each may be reset alone, so one port can be
recovered without disturbing the other. They may share clock sources. The top
budgets IR drop for both, each with its own current, and its power analysis
counts each copy with its own workload.


Scan
----

Each copy has 16 scan chains of at most 650 flops, each chain in one clock
domain (15 on ``core_clk`` and one on ``fab_clk``). ``scan_in[i]`` feeds chain
i and ``scan_out[i]`` ends it. The chain lengths are in the test port
description.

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
   ``core_rst_n`` rise (10,505 in the testbench's ``mbist`` run).
   ``rx_ready`` and ``db_ready`` stay low.
4. Read ``mbist_fail``, which is high if any read differed from the pattern.
   Both outputs hold until the next core reset.
5. Hold ``core_rst_n`` low, set ``mbist_mode`` low, and release it. The memory
   contents are undefined after BIST, and this reset clears them before
   traffic.

Both copies may run at once.


Build targets
-------------

The Makefile and ``flow/backend.mk`` hold these targets.

=================  ==============================================================
Target             Builds
=================  ==============================================================
``make ci``        The test command. Sign-off's lock, design, bench and mutant
                   checks, then the flow through global placement with the
                   floorplan and early checks, and the project's own checks
                   with each one's failing case
``make place``     The placed design, from synthesis
``make model``     The protocol models (outside CI)
``make signoff``   The whole flow to GDS, the own checks on the final netlist,
                   then sign-off
``make views``     The hand-off views above, from the routed database
=================  ==============================================================
