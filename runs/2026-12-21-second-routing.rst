Second routing: fixed grid and timer gap, port buffers, shift hold, ECO
======================================================================

This run takes the frozen RTL (commit f94725d) through the flow of commit
6a75621 from the floorplan on (the later commits up to 45545d2 change only
the ECO stage and its default, so 45545d2's ``make signoff`` rebuilds the
database signed off here): the power grid of c2516b0 and the timer gap of
c68dbdb, which the previous record found necessary, and the changes below
for the misses that its sign-off listed. Synthesis was reused (its inputs
did not change). The flow ran with 6 threads and the detailed router with
13. All timing uses the typical-only SRAM view with its 10% derate, so every
slack here is an estimate.

Changes and their reasons
-------------------------

============================  ==================================================
Miss on the previous routing  Change
============================  ==================================================
44 input ports with no        placement buffers every input port
buffer (electrical)           (``buffer_ports -inputs``); global route gives one
                              back to any input left without (scan_en and
                              mbist_mode, rebuilt as trees by electrical repair)
hold -39.4 ps in shift,       a stage of its own after the clock tree,
fab_rst_n to its              ``4_2_shift_hold``, repairs hold with the shift
synchronizer                  constraints
clock-pin slew 87.9 ps on 3   registers that sink clustering left on a trunk
pins (clocks)                 net get a leaf buffer of their own
4 open address pins of bank   a check after detailed routing finds macro pins
4's lo macro (lvs, routing)   that no wire of their net reaches and joins each
                              to its net's wire on the pin's track
setup -39.2 ps, hold -6.2 ps  global-route repair with 20 ps setup and 15 ps
after routing (slack)         hold margin; an ECO stage of threshold swaps
============================  ==================================================

The open pins
-------------

The four nets reach the hi macro of the pair, and their wire to the lo macro
stops at a via 0.13 to 0.24 um east of the pin on the macro's mirrored edge.
Every other pin of the macro has a short M4 stub from its centre to that
via; these four have none, and the router reported no violation::

  addr_in[3] (reached)  M4 (207.276 190.188) (207.420 190.188), via to M5
  addr_in[7] (open)     M4 starts at (207.420 191.340); pin 207.264-207.288

The check ran on the routed database of commit f26f3f0 and found exactly
the four pins that sign-off's LVS check had found; with the stubs added it
found none. Routing the four nets again was tried first: with the wires of
the four nets removed, the detailed router stopped in its first pass on
another pin (``DRT-1231 Pin u_cfg_cdc.core_result_held[112]/SE does not
have access point``), so the flow adds the stub itself.

Clock tree
----------

The first clock tree of this run came out with 340 ps of core_clk skew at
SS (190.7 ps on the previous routing) and setup at -72.1 ps after repair.
The branch padding puts its delay cells at the gate's clock pin, and
legalisation moved them afterwards. Around the timer macros' entry gates it
moved them 20 to 30 um, so a chain of four cells zigzagged over 100 um of
wire, and those branches ended 200 ps past their target. Each padding round
now legalises before it measures, and the second tree gave::

  core_clk slow registers  9534  insertion min  451.4 mean  602.3 max  639.9  skew 188.5 ps
  core_clk fast registers  9534  insertion min  292.3 mean  363.8 max  386.3  skew  94.0 ps
  fab_clk  slow registers   541  insertion min  218.8 mean  234.3 max  244.4  skew  25.6 ps

Four registers on trunk nets got leaf buffers. The padding target is the
branch of timer macro 0's read gate, 585.1 ps at SS, which is 60 ps later
than the next branch outside the timer stacks (525.5 ps); every branch is
padded up to it, which is why the mean insertion delay is 92 ps above the
previous tree's. The macros lead the mean register by 39.9 to 77.7 ps at SS
and 20.9 to 50.3 ps at FF, against about 50 ps (R9). After repair, with
scan_en free::

  after repair slow setup: worst -60.0 ps, total -12912.1 ps
  after repair slow hold: worst -44.0 ps, total -44.0 ps
  after repair fast hold: worst -23.5 ps, total -23.5 ps

The worst setup paths end at the write data of context banks 5 to 7
(``wd_in``, -58.2 ps): the launching register sits at 613.5 ps of late
latency and the bank 6 hi macro at 461.9 ps early, 74.6 ps of lead plus the
5% derates on a tree of 600 ps. The single hold miss is
``u_timer.result_pending[0]``.

Shift hold
----------

The new stage repaired hold with the shift constraints on the clock-tree
database, with 2 buffers::

  shift, before repair slow hold: worst -18.6 ps, total -18.6 ps
  shift, after repair slow hold: worst 32.5 ps, total 0.0 ps
  shift, after repair fast hold: worst 10.1 ps, total 0.0 ps

On the previous routing's clock-tree database the same script took shift
hold from -36.2 ps to +10.1 ps with 3 buffers.

A miss in the constraints
-------------------------

``scan_in[15]`` starts the fab_clk chain, but the constraints give every
scan port its budget against ``core_clk``'s mean register (400 ps). In the
functional modes that makes the path into ``fab_result[74]``'s scan input a
core-to-fab crossing under its 1000 ps bound, and with the later tree it
arrives at 1002 ps before any wire. No repair can meet it: the fab chain's
scan ports need their budget against ``fab_clk``. That changes the
constraints, which reruns the flow from the floorplan, and is left for the
next run.

Global route
------------

Both routes of the stage ended with no overflow (24.5% of the capacity
left after the adjustments; 1,005,115 um of wire before repair and 1,008,608
um after). scan_en and mbist_mode got their port buffer back before the first
route; after repair no input was without one. Repair resized 1,088 cells
(783 of them threshold swaps), added 75 buffers and 901 hold buffers, and
could not meet setup::

  global route, before repair: overflow 0
  worst slack max -104.0
  worst slack min -54.2
  global route, after repair: overflow 0
  worst slack max -91.4
  worst slack min -10.7
  tns max -807.3

The worst path is the ``scan_in[15]`` crossing above (-91.4 ps). Among
``core_clk`` paths the worst end at receive buffer entries
(``u_rx_if.u_buffer.entry_data``, -56.2 ps), which also hold the worst hold
miss (-10.7 ps): their data leaves ``rx_data`` at 0 to 722 ps after the mean
register's clock, and hold repair's HB4 delay cells, sized for the fast
corner, take about twice as long at the slow one.

Detailed route
--------------

On 13 threads, with a peak of 35.1 GB, the router took 2 h 17 min in all
and ended with no violation (3 h 35 min and 2 markers on the previous
routing, on 10 threads)::

  pass 0  35 min  18,966 violations
  pass 1  49 min   1,894
  pass 2  23 min     910
  pass 3  12 min      36
  pass 4   8 min       8
  pass 5   0.5 min     8
  pass 6   4 min       0

The macro pin check then found five pins of bank 4's lo macro that their
nets' wires did not reach, the same macro as on the previous routing, and
joined each with an M4 stub of 0.144 to 0.192 um::

  macro pins not reached by the detailed routes: 5
    u_ctx_bank.g_bank\[4\].u_sram_lo.u_macro/addr_in[0] (net12438): joined by a 0.192 um stub on M4
    u_ctx_bank.g_bank\[4\].u_sram_lo.u_macro/addr_in[4] (net12444): joined by a 0.144 um stub on M4
    ...
  macro pins not reached after the stubs: 0

Both times the pins lie on the mirrored macro's east edge, facing the hi
macro of the pair, on nets that run on to the hi macro's pins on the same
tracks. Why the router drops the stub there has not been traced.

ECO
---

``make fill eco final`` filled the routed database, extracted it, and ran
the ECO stage on it. A cell of ASAP7 is drawn alike in its three threshold
flavours but for the implant layer, so the stage swaps flavours only and the
routing stays valid; buffers or larger cells would need the router again,
which stopped on a routed database (above). Its first run stopped on its own
check that nothing moved or changed size: ``repair_timing -sequence vt_swap``
had changed sizes as well. The stage now puts such cells back (33 of the
resizer's 49 changes) and keeps the threshold swaps. On the stage's own
extraction of the filled database::

  before the ECO slow setup: worst -33.0 ps, total -253.9 ps
  before the ECO fast hold: worst -14.2 ps, total -219.3 ps
  slew: 23 pins over the limit
  slew: 9 pins over the limit after 9 swaps
  after the ECO slow setup: worst -33.0 ps, total -297.0 ps
  after the ECO slow hold: worst 12.3 ps, total 0.0 ps
  after the ECO fast hold: worst -11.2 ps, total -101.0 ps

116 hold swaps to slower flavours were kept and 6 undone for setup. Setup
swaps could not move the worst path, the ``scan_in[15]`` crossing, and the
hold swaps took 43 ps of setup TNS elsewhere, within the rule that no swap
may lower the worst setup slack. The final stage's report, on its own
extraction of the ECO database, reads::

  final slow setup: worst -43.1 ps, total -222.5 ps
  final slow hold: worst -2.5 ps, total -2.5 ps
  final fast hold: worst -21.5 ps, total -132.6 ps

with ``fab_result[74]``'s scan input (-43.1 ps), a ``pb_data`` port register
(-26.6 ps), receive-buffer entries (-16.8 ps) and three ``pb_queue`` gate
enables (-15.7 ps) as the worst setup paths and a receive-buffer entry as the
worst hold path (-21.5 ps at FF).

The full sign-off run on that database was stopped after 17 minutes, when
its LVS check failed with 130 open nets (``pb_data[108]``: the driver's pin
``does not reach port pb_data[108]``). The 130 nets had no wire at all in
the ECO's database, while the filled database had theirs: the stage's swaps,
which it makes with the global router's incremental mode open (without it
the resizer's first swap crashed in the router's callback), left the nets of
the swapped cells without their routes. The stage checked places and sizes
only. It now also stops when a routed net loses its wire, and ``make final``
takes the filled database unless ``ECO=1`` (commit 45545d2). The sign-off
below is of the filled database, without the ECO.

Sign-off of the routed design
-----------------------------

``make final`` (without the ECO) wrote the final database, DEF, netlist and
GDS from the filled database, and the full ``signoff run --record`` ran on
them (commit cbf63f3's pending list), which wrote runs/signoff.csv:

============  ==============================================================
Check         Result
============  ==============================================================
slack         setup -43.2 ps at SS in func and mbist (46 endpoints, -624 ps
              in all), the worst the ``scan_in[15]`` crossing; the same path
              misses by 43.2 ps in shift; hold -14.8 ps at FF (40 endpoints),
              -3.5 ps at TT and -1.8 ps at SS, all from ``rx_data`` into
              receive-buffer entries
electrical    23 pins over the 320 ps slew limit at SS (worst 415.7 ps at the
              ``pb_data`` output drivers ``_52611_`` and ``_52613_``); the
              ``ahb_hreadyout`` output leaves from logic with no buffer
============  ==============================================================

LVS (every net closed, with the five joined pins), DRC, parasitics, clocks
(every register clock pin within 60 ps of slew at TT), power, IR drop,
gate simulation, equivalence, the RTL comparison, structure, crossings,
placement, macros, grid, corners, sdc, constrained and exceptions pass.
Routing passes too: no open among 66,234 signal nets, no violation, no
short, and 878,602 um of wire (27,758 um on M7). Sign-off reads a clock
latency of 550 ps, a skew of 188.7 ps, port registers within 46.0 ps of the
mean (55.6 allowed), 156.8 mW at TT on the workload (143.2 mW of it the
macros' stated figures) and IR drops of 1.31% on VDD and 0.83% on VSS, all
estimates. Mutants 86.7% and 95%, coverage 99.6% of lines and 99.2% of
branches. The run took 48 minutes; its verdict is SIGNOFF OPEN (26 passed;
open: slack, electrical).

The project's own checks on the final netlist pass: scan shift through all
16 chains (46 bits through up to 636 flops), the four-state reset (8 control
outputs known after release), no test logic on a macro read path (at most 6
levels), and SLVT at 4.9% of 63,563 cells. ``make views`` wrote the hand-off
views from the final database.

.. image:: 2026-12-21-second-routing-routed.png

Not run or not done
-------------------

The ECO stage is off (above). The constraint fix for the fab chain's scan
ports, the slew of the ``pb_data`` output drivers and ``ahb_hreadyout``'s
buffer need the flow again from the floorplan. The router's dropped stubs on
bank 4's lo macro have not been traced. The static drop with the 576 nm M8
straps passes sign-off's IR check (1.31%); it was not analysed further.
