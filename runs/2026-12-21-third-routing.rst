Third routing: fab_clk scan budget, output buffers, endpoint delay cells, swap ECO
===================================================================================

This run takes the frozen RTL (commit f94725d) through the flow of commit
7671524 from the floorplan on. Synthesis was reused. The floorplan ran
again, since the constraints changed, and gave the same database, so the
stamps of scan insertion, taps and the power grid did not change and those
stages were reused. Global placement onward ran again. The flow ran with 6 threads and the detailed router
with 13. All timing uses the typical-only SRAM view with its 10% derate, so
every slack here is an estimate.

Changes and their reasons
-------------------------

==============================  ================================================
Miss on the second routing      Change
==============================  ================================================
setup -43.2 ps at SS,           the fab_clk chain takes scan port pair 15 by
scan_in[15] into the fab_clk    construction, and the SDC budgets that pair
chain under a core-to-fab       against fab_clk's mean register (commit 8c86848)
bound (slack)
ahb_hreadyout leaves from an    placement and global route buffer every output
AND2 (electrical)               whose driver is not a buffer, inverter, register
                                or tie cell
23 pins over 320 ps slew after  global route's electrical repair keeps 20% of
routing (electrical)            the slew and capacitance limits in hand
hold -14.8 ps at FF, rx_data    delay cells in front of each endpoint pin that
into receive-buffer entries     the resizer's hold repair leaves below 15 ps,
(slack)                         sized so that the endpoint keeps its setup margin
ECO removed 130 routes          the ECO makes its threshold swaps without the
(lvs)                           global router, repairs setup with its own loop,
                                and is on by default
==============================  ================================================

The receive-buffer window
-------------------------

An rx_data bit reaches the same bit of both receive-buffer entries. Their
clocks come from separate gated branches, and after routing entry 1's
registers sat up to 86 ps before the mean at SS while entry 0's sat 64 ps
after it at FF. The resizer puts its hold buffers at the driver, the input
port's buffer, where they delay both entries, so one entry kept its hold miss
while the other missed setup on the same driver (global route of the second
routing: setup -56.2 ps and hold -10.7 ps on such bits). A delay cell in
front of each endpoint pin moves only that endpoint.

On the second routing's filled database (with this run's constraints), the
ECO's own trial inserted 33 such cells and met hold on all 33 endpoints,
but the detailed route that followed worked through the whole design (30%
of its first pass after 12 minutes, 32 GB), so in the ECO the step stays off
unless ECO_DELAY_CELLS=1. At global route it costs nothing extra, since the
design is routed afterwards anyway.

ECO trial on the second routing
-------------------------------

The swap-only ECO was run on the second routing's filled database under
this run's constraints. Its own timing (one extraction, both corners)::

  before the ECO slow setup: worst -27.7 ps, total -220.8 ps
  before the ECO fast hold:  worst -17.1 ps, total -236.3 ps
  after the ECO  slow setup: worst -16.5 ps, total -27.2 ps
  after the ECO  fast hold:  worst -14.4 ps, total -115.4 ps
  ECO swaps: slew 9 hold 119 undone 3 setup 83

No cell moved and every routed net kept its wire. ``signoff run --only
lvs,slack,electrical`` on that database (a copy of signoff/tpe.toml pointed
at it, not kept) passed LVS, and read setup -26.7 ps at SS (pb_ready to
pb_data[76], 12 endpoints), 10.2 ps worse than the ECO's own figure, and
hold -11.2 ps at FF (26 endpoints), 3.2 ps better. The ECO's setup margin is
25 ps since.

Placement, scan and clock tree
------------------------------

Placement gave ahb_hreadyout its buffer (driver an AND2x2). Scan stitching
put the fab_clk chain on port pair 15 (536 flops) and the 15 core_clk chains
on the others, 635 or 636 flops each. The clock tree is the same as on the
second routing, cell for cell (skew 188.5 ps at SS in the flow's report, mean
insertion 602.3 ps). After the tree's repair, setup at SS was -19.2 ps
(second routing: -60.0 ps, then led by the scan_in[15] bound). The shift
hold stage took shift hold at SS from -18.6 to +32.5 ps.

Global route
------------

==========================  ===============  ================
At the end of global route  Second routing   This run
==========================  ===============  ================
setup WNS at SS             -91.4 ps         -21.9 ps
setup TNS at SS             -807.3 ps        -90.6 ps
hold WNS (worse corner)     -10.7 ps         -22.0 ps
hold endpoints below 0      5 or more        1
overflow                    0                0
==========================  ===============  ================

The resizer's hold repair found 1,142 endpoints below its margin, inserted 6
buffers and stopped on u_timer.result_pending[0], which it could not mend
without a setup miss. The delay cells then went in at 111 of the 112
endpoints still below 15 ps; the one left is u_timer.result_pending[0] (-22.0 ps
with the global routes' estimate, +4.3 ps with placement's), launched from
bist_timer_read_data, whose registers sit 32 ps before the mean at FF. The
worst setup endpoints are receive-buffer entries (-21.9 ps) and pb_queue gate
enables (-14.3 ps).

A trial read the SDC again after the first global route's parasitics, so
that the port budgets' reference register is picked on them, and otherwise
ran this stage as it is (on 2 threads, not 6). It ended at setup -35.6 ps
(TNS -1,171.5 ps) and hold -24.4 ps, so it was not adopted.

Detailed route
--------------

Detailed routing took 2 h 2 min on 13 threads (peak 32.7 GB) and ended with
no violation::

  pass           0       1     2    3   4   5   6
  violations     18,759  1,704 967  17  5   5   0

The pin check found the same kind of miss as on both earlier routings, five
address pins of bank 4's lo macro (addr_in[0], [4], [5], [6] and [7]), and
joined each with a 0.144 um stub on M4.

The run was started before hold_cells.tcl joined the global-route stamp's
list of inputs in backend.mk, so the running make hashed the stage without
it, while the stage itself sourced it. The stage's scripts have not changed
since, but the next make saw a new hash and started global route again. It
was stopped at once, and the global-route and detailed-route databases were
given newer dates than their stamps, so that make goes on from fill.

ECO
---

The ECO stage read the filled database's SPEF and then the SDC, so its
figures before any swap are what sign-off reads. Its own timing (func, with
mbist_mode free, one extraction for both corners)::

  before the ECO slow setup: worst -11.4 ps, total -55.0 ps
  before the ECO slow hold:  worst -24.4 ps, total -24.4 ps
  before the ECO fast hold:  worst  -5.3 ps, total  -5.3 ps
  after the ECO  slow setup: worst +10.2 ps, total 0.0 ps
  after the ECO  slow hold:  worst  +5.2 ps, total 0.0 ps
  after the ECO  fast hold:  worst  +4.9 ps, total 0.0 ps
  ECO swaps: slew 1 hold 9 undone 0 setup 31

The first version of the setup pass stopped at -11.4 ps on five pb_queue
gate enables (pb_ready to an AND4 into the ICG's ENA, with 71 ps of setup
time at SS), with every data cell already at SLVT. The endpoint's own cell is
now the last candidate, kept only if the total negative slack does not grow,
and the second version met setup everywhere. The three pins over the slew
limit fell to none with one driver swap. No delay cell was needed, so the
routers did not run again, no cell moved and every net kept its wire.

The final netlist of the first pass had two drivers on ahb_hreadyout, which
the own scan shift check found: placement's output buffer took the port onto
its own output net and left the AND2's net with the port's name, and the
Verilog writer joined the two. The final stage now renames such a net
(ahb_hreadyout_driven). The buffer would better keep the port's net and take
the driver onto a new one; that change reruns the flow from placement, so it
waits for the next run.

Sign-off
--------

``signoff run signoff/tpe.toml --record`` on the final database (commit
675c6a0, 14 cores, 37 minutes) ended::

  SIGNOFF PASS tpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

An earlier full run on the same database reported "nothing fails under the
pending row ... remove the row" for slack and electrical, so it was stopped,
the two rows were taken out of signoff/pending, and the run was started
again. size_limit stays in the list: it records that the locked cell limit
misstates the requirements, not a failing check.

=====================================  ===============  ================
Figure                                 Second routing   Third routing
=====================================  ===============  ================
setup WNS at SS (func, mbist)          -43.2 ps         +10.5 ps
hold WNS at FF / TT / SS               -14.8 / -3.5 /   +3.5 / +7.5 /
                                       -1.8 ps          +5.2 ps
shift setup at SS                      -43.2 ps         +707.0 ps
pins over the 320 ps slew limit        23               0
outputs leaving from logic             1                0
core_clk skew, mean latency at SS      188.7, 550 ps    186.9, 545.7 ps
port register skew at SS (of 55.6)     46.0 ps          48.6 ps
clock-pin slew at TT (of 60)           56.7 ps          55.3 ps
wire                                   878,602 um       877,534 um
power at TT on the workload            156.8 mW         156.8 mW
IR drop VDD / VSS                      1.31 / 0.83%     1.31 / 0.83%
=====================================  ===============  ================

Timing, power and IR drop rest on the typical-only SRAM view, so these are
estimates. The own checks pass on the final netlist: scan shift through all
16 chains (46 bits each), four-state reset (8 control outputs known after
release), read path (no test logic, at most 6 levels) and Vt mix (SLVT 4.3%
of 63,720 cells). ``make views`` wrote the hand-off views of this database,
and ``make check-views`` read all of them back (21 of 21 items).

Not done in this run: delay cells in the ECO (none were needed), the cause of
the dropped pin stubs on bank 4's lo macro, and a fix at the source for the
output buffer's net name.
