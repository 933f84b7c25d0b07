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
detailed route      --       started at 00:09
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

What this run says so far
-------------------------

* The clock tree keeps its shape after placement changes, and hold after
  global route is positive for the first time, with one delay cell.
* The price is about 6,600 hold buffers, nearly all on scan paths, between
  the CTS stage and global route, 13% of the 49,518 synthesized cells. The
  chains are stitched by placement before the tree exists, so neighbours on a
  chain can sit on different leaves. Stitching the chains again after the
  tree, ordered by leaf, is the fix to try next.
* Setup at global route ends on the macro address pins of bank 7, which the
  ECO has met on earlier routings with threshold swaps.
