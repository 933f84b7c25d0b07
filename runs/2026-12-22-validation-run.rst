Validation run
==============

This run takes commit 398bc82 through the flow from synthesis, to see the
changes made since the third routing together before a clean ``make
signoff``: the two RTL changes (the ninth MBIST cycle and the output queues'
entry gate enables), the floorplan's hi macros one M4 track off their lo
twins, the output buffers that keep the port's net, the new clock tree with
its macro trunk, the pin check that stops the flow, and the ECO's 9 ps hold
target. It ran in a clone of that commit with its stages started by hand
(``make synth``, ``make global_place``, then ``make stitch`` and ``make
final`` once the floorplan and the clock tree had landed), so it is not the
uninterrupted run that a sign-off needs. Threads as the flow pins them: 6,
and 13 for detailed route.

Stages
------

==================  =======  ===================================================
Stage               Time     Result
==================  =======  ===================================================
synthesis           4 min    49,518 cells (49,592 before the RTL changes)
floorplan to GP     19 min   check_floorplan passes
place, stitch       2 min
clock tree          12 min   see below; 57,653 cells after hold repair
shift hold          2 min    shift hold +22.5 ps at SS, +10.0 ps at FF
global route        46 min   overflow 0 before and after repair
detailed route      53 min   0 violations after 7 passes, 13 threads, 32.8 GB
pin check           1 min    0 of 216,420 pins missed
fill, extract       2 min
ECO                 3 min    33 threshold swaps, no delay cell
pin check, final    6 min
views, read-back    8 min    24 of 24 items (make views check-views)
sign-off            26 min   SIGNOFF FAIL, 26 passed, 3 failed (below)
==================  =======  ===================================================

Clock tree
----------

The flow's own report at the end of the stage::

  core_clk slow registers  9535  insertion min  348.3 mean  376.0 max  417.8  skew  69.5 ps
  fab_clk  slow registers   541  insertion min  157.0 mean  166.6 max  177.5  skew  20.5 ps
  core_clk fast registers  9535  insertion min  218.7 mean  235.0 max  269.5  skew  50.9 ps
  fab_clk  fast registers   541  insertion min   87.9 mean   95.9 max  101.5  skew  13.6 ps
  after repair slow setup: worst -1.0 ps, total -1.0 ps
  after repair slow hold: worst 10.6 ps, total 0.0 ps
  after repair fast hold: worst 9.8 ps, total 0.0 ps

The 964 gate copies and the macro trunk behaved as on the frozen placement.
The macros lead the mean register by 44.7 to 66.8 ps at SS and 23.1 to 47.4 ps
at FF. Of the 3,331 hold buffers that the stage's repair left in the database,
3,049 drive a scan input (counted from the database by the loads of every
``hold*`` instance).

Global route
------------

==========================  ==================  ===================
Figure                      Third routing       This run
==========================  ==================  ===================
setup before repair, SS     log not kept        -93.8 ps
hold before repair          log not kept        -11.2 ps
setup after repair, SS      -21.9 ps            -17.3 ps
setup TNS after repair      -90.6 ps            -35.8 ps
hold after repair           -22.0 ps            +9.7 ps
endpoint delay cells        111                 1
cells after the stage       not recorded        60,934
M2 / M3 / M7 use            not recorded        36.1% / 36.8% / 3.6%
==========================  ==================  ===================

The worst setup endpoints after repair are the address pins of bank 7's
macros (-17.3 and -14.0 ps) and three write-data pins (-2.4 to -1.0 ps). The
pb_queue gate enables no longer appear among them. The resizer's hold repair
at its 15 ps margin added 3,278 more buffers, again nearly all at scan
inputs, and took most of the stage's 46 minutes.

Checks on the globally routed netlist
-------------------------------------

The netlist does not change after global route but for the ECO's threshold
swaps, so the globally routed database was filled in a scratch folder and
written as a final database and netlist, on 2 threads beside detailed
routing. ``signoff run --only
gatesim,equiv,rtl,structure,crossings,placement,macros,grid`` passed all eight
checks (SIGNOFF PARTIAL, as ``--only`` gives). Gate simulation took 27
minutes on 2 threads and passed every run on the synthesized and the routed
netlist from all four starts, the mbist run among them with the SRAM models
that give unknown read data after a write. Equivalence passed with the split
clock gates (compared with scan_en at 0; 241 of 33,807 compare points rest on
20,000 random cycles). The project's own checks on the same netlist:

==================  ==============================================================
Check               Result
==================  ==============================================================
scan shift          PASS, 16 chains, up to 636 flops, 10,068 scan flops
four-state reset    PASS, 8 control outputs known after release
read path           PASS, no test logic behind the 20 macros, at most 6 levels
Vt mix              PASS, SLVT 4.7%, LVT 30.9%, RVT 64.4% of 60,934 cells
==================  ==============================================================

Detailed route and ECO
----------------------

runs/2026-12-22-validation-run-routed.png is the final GDS, wires on M3 to M7
(``make routed-image``).

Detailed routing needed 53 minutes on 13 threads, against 2 h 2 min on the
third routing::

  pass           0       1     2    3   4   5   6
  violations     16,868  1,572 780  23  5   5   0

The pin check, now a stop after detailed route, found no pin that its net's
routes miss, so the hi macros' one-track offset removed the bank 4 lo opens.
The ECO read the filled database's extraction and made 3 setup, 20 hold and
10 slew swaps::

  before the ECO slow setup: worst -3.8 ps, total -3.8 ps
  before the ECO fast hold:  worst -1.4 ps, total -1.4 ps
  after the ECO  slow setup: worst +12.0 ps, total 0.0 ps
  after the ECO  slow hold:  worst +16.5 ps, total 0.0 ps
  after the ECO  fast hold:  worst +6.5 ps, total 0.0 ps

Its hold pass stopped at 6.5 ps of its 9 ps target, and it found 405 pins
over the slew limit, of which its driver swaps mended 13.

Sign-off
--------

``signoff run`` on the final database (all three modes, -j 14, no
``--record``) ended in SIGNOFF FAIL with 26 checks passed: lock, size,
structure, bench, equiv, design, crossings, coverage, grid, lvs, gatesim,
placement, mutants, macros, parasitics, corners, slack, rtl, power, drc, ir,
exceptions, constrained, sdc, routing and goals.

==========================  ====================  ====================
Figure                      Third routing         This run
==========================  ====================  ====================
setup at SS                 +10.5 ps              +12.0 ps
hold at FF / TT / SS        +3.5 / +7.5 / +5.2    +6.5 / +14.1 / +15.4
shift setup at SS           +707 ps               +699 ps
core_clk skew               186.9 ps              54.5 ps
core_clk latency            545.7 ps              332.0 ps
port register skew          48.6 of 55.6 ps       20.7 of 55.6 ps
wire                        877,534 um            867,580 um
power at TT (estimate)      156.8 mW              156.9 mW
IR drop, VDD (estimate)     1.31%                 1.31%
MBIST                       10,505 cycles         11,529 cycles
==========================  ====================  ====================

Three checks failed:

* **clocks**: 811 of 10,076 register clock pins have more than 60 ps of slew
  at TT, the worst 73.8 ps (u_write_buffer.entry_data[1109]). The split
  gates are ICGx2 cells that each drive up to 16 registers, which is too much
  for that size.
* **electrical**: 390 pins over 320 ps of slew at SS, the worst 860.5 ps,
  all on the scan_en branches that feed the gate copies' test enables and the
  scan flops beside them (net18246: 110 loads, 0.11 pF, driven by a BUFx16f).
  Global route's repair saw none of them over the limit on its estimate, and
  the ECO's driver swaps cannot mend a wire.
* **record**: the MBIST cycles, cell area and timed endpoints differ from
  runs/signoff.csv, which holds the third routing. The RTL change moved the
  first, and the other two follow the changed netlist. A run with
  ``--record`` rewrites the file.

What this run says
------------------

* The changes work together: routing is clean in less than half the time,
  every pin is reached without a patch, setup and hold meet at every corner
  in every mode with at least 6.5 ps of hold, and the views read back.
* The new tree is short and tight (332 ps, 54.5 ps in sign-off's own
  figures), but its gate copies are too weak for their registers, and the
  test-enable branches to them are too long. Both are the next fixes, and a
  sign-off needs them: a larger gate or fewer registers per copy, and a
  fanout limit on the scan_en branches at repair.
* The hold repair adds about 6,600 buffers, nearly all on scan paths,
  between the CTS stage and global route, 13% of the 49,518 synthesized
  cells. The chains are stitched by placement before the tree exists, so
  neighbours on a chain can sit on different leaves. Stitching the chains
  again after the tree, ordered by leaf, is the fix to try.
