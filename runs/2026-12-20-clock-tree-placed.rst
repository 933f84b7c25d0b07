Clock tree with branch padding on the current placement
=======================================================

Run of ``make stitch cts`` in build/flow at commit 236bd7f, on the placement of
"Placement with port registers, early write-buffer decisions and the kept pair
mux". It is the first tree stage that ran setup and hold repair to the end, in
14 minutes (844 s, 6 threads). Wires are estimated from placement, the macros
have only their typical view, so every figure is an estimate.

What the stage did
------------------

Scan stitching built 16 chains (15 on ``core_clk``, one on ``fab_clk``). The
tree builder's 69 delay buffers were removed and every gated branch padded to
the latest one at both corners, as "Clock tree: gated branches and macro
clocks" describes. Each macro got its own driver, padded toward 50 ps ahead of
the mean register. Setup repair then ran with ``scan_en`` held at 0 and hold
repair at both corners with a 10 ps margin.

Results
-------

=================================  ====================  ====================
Figure                             slow (SS)             fast (FF)
=================================  ====================  ====================
core_clk insertion min/mean/max    458.9 / 513.8 / 597.2  284.2 / 315.4 / 356.8
core_clk skew at the registers     138.3 ps              72.6 ps
fab_clk skew                       20.2 ps               11.1 ps
macro lead over the mean register  33.7 to 71.1 ps       14.4 to 41.6 ps
setup WNS / TNS after the tree     -122.1 / -26,356 ps   +124.0 / 0
hold WNS after the tree            -111.3 ps             -69.4 ps
setup WNS / TNS after repair       -1.7 / -7.5 ps        +132.0 / 0
hold WNS after repair              +9.3 ps               +4.4 ps
=================================  ====================  ====================

Setup repair took 591 s and left two endpoints short (RSZ-0062), hold repair
804 s (+2.2% area, RSZ-0064 on a few endpoints within the margin). The worst
setup paths after repair are the write data of banks 6 and 7, whose macros are
clocked early::

  u_ctx_bank.g_bank[7].u_sram_lo.u_macro/wd_in[118] (fakeram_256x128) 1453.5 1455.1   -1.7 (VIOLATED)
  u_ctx_bank.g_bank[1].u_sram_lo.u_macro/addr_in[0] (fakeram_256x128) 1442.1 1442.7   -0.6 (VIOLATED)

What it means
-------------

The skew of 138 ps at SS is larger than the 85 ps that the padding gave on the
earlier placement, and the macro leads do not fit 50 +-15 ps at both corners
(R9 stays open). The wire-heavy macro clock path makes the slow-corner lead
about 30 ps larger than the fast one. Repair nonetheless brings setup within
2 ps and hold positive at both corners, so the tree is usable for a first
global route, which follows this stage.

Not checked: clock-pin slew at the typical corner, port skew as sign-off
measures it, and anything after global routing.

Global route after the tree
---------------------------

``make groute`` then routed the repaired tree's database globally on M2 to M7
with a layer adjustment of 0.25. After 20 extra rip-up rounds (23.5 minutes)
two gcells were still over capacity, one on M4 and one on M6, and the stage
stopped on them as it must::

  Total          6640908       1585232           23.87%             2 /  0 /  2
  Error: global_route.tcl, 25 global route left an overflow of 2; map in build/flow/reports/5_1_global_route_congestion.rpt

M7 carries 2.9% of its capacity, so room is left above the macros. The log
also names a net of 10,168 pins, which is ``scan_en`` still without a buffer
tree. Detailed routing was not started.
