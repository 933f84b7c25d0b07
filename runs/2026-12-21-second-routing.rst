Second routing: fixed grid and timer gap, port buffers, shift hold, ECO
======================================================================

This run takes the frozen RTL (commit f94725d) through the flow of commit
6a75621 from the floorplan on: the power grid of c2516b0 and the timer gap of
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
