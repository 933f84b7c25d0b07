Clock tree: gated branches and macro clocks
===========================================

The first full tree stage left ``core_clk`` with 151 ps of skew at the slow
corner (111 ps before the macros were hung), macros clocked 24 to 150 ps ahead
of the mean register, a setup WNS of -160 ps and a setup repair that was
stopped after 17 minutes without a progress row. Almost every flop of the block
sits behind one of 94 ``core_clk`` clock gates, so the tree is mostly gated
branches.

Cause
-----

We grouped the registers by the clock gate above them and read their arrivals
at the slow corner on the tree builder's own result (old placement, macros off
the tree). Inside a branch the spread is small: under 15 ps for 82 of the 95
branches, and 15 to 41 ps for the other 13, the largest among them
(``u_update.u_c_gate`` with 362 flops over 137 x 68 um, the write-buffer
entries with 267). The skew comes from the branch means, which run from 351 to
453 ps.

The tree builder puts the clock gates (and any macro) on a tree of their own
and then evens out the branches below them by inserting whole root buffers
(BUFx12) in front of the gates, counted from an unloaded buffer delay. Small
branches (41 flops, two levels) got up to five of these and ended 60 to
100 ps after the large ones (226 to 363 flops, three or four levels), which got
none::

  u_update.u_history_4_gate.u_icg  n 226  mean 350.8  spread 14.7  gate input 206.8
  u_ctx_bank.u_write_gate.u_icg    n 267  mean 362.4  spread 14.5  gate input 213.0
  root (ungated)                   n 548  mean 407.2  spread 30.3
  u_counters.g_counter[6].u_icg    n  32  mean 452.5  spread  4.0  gate input 369.0

Without its 29 delay buffers the gates' inputs lie within 221 to 263 ps and the
skew is 157 ps, so the builder's balancing is coarse in both directions.
Clock gate placement is not the cause: 88 of the 94 gates stand within 20 um
of the centroid of their flops. The gates' own tree clusters up to four sinks
within 168 um, which adds wire to every gate input and, with macros on that
tree, makes the macro path wire-heavy.

Fix
---

``cts.tcl`` removes the builder's delay buffers and pads every branch up to the
latest branch mean at both corners (``clock_balance.tcl``). The head of a branch
is its gate's clock pin, or the input of the register tree's root buffer for
the ungated flops. Each branch gets a chain of up to four cells from a table of
LVT and SLVT buffers and LVT and RVT delay cells, whose ratios of fast to slow
delay (0.48 to 0.6) let one chain match both corners. The arrival is measured at
the gate's output, since the gate's delay follows its input slew. Later rounds
scale the table by what each chain measured and swap, add or remove one cell.

The macros now stay on the gates' tree (clustered in pairs within 30 um), get a
BUFx8 driver at their clock pin (the pin takes 25 fF) and are padded the same way
to 50 ps ahead of the mean register at both corners. Hanging them from taps of
the register tree was tried first and failed: the wire to a far tap was
underestimated and macros ended up to 250 ps late.

Setup is now repaired with ``scan_en`` held at 0, since shift paths are false
at the functional period, and with ``mbist_mode`` free. Hold is repaired with
both free, so that shift paths get hold buffers.

Runs
----

A is the former stage on the former placement (``build/backend``). B is the
builder's tree with the padding on the same placement, macros off the tree
(``build/cts_balance``). D and E run ``cts.tcl`` on the placement of 17:05
(``build/cts_newplace``): D with the builder's default macro clusters, E with
pairs within 30 um. Skew and insertion are at the registers, macros aside, and
the leads are over the mean register. Slack is from ``report_corners`` after
the tree and before repair.

===========================  ===============  ===============  ===============  ===============
Figure                       A                B                D                E
===========================  ===============  ===============  ===============  ===============
core_clk skew, slow          151.0            59.6             132.7            85.0
core_clk skew, fast          93.9             43.8             66.0             50.8
insertion min/mean/max, slow 345/425/496      404/428/464      445/512/578      445/494/530
fab_clk skew, slow / fast    35.9 / 21.4      not read         17.7 / 10.3      17.7 / 10.3
macro lead, slow             24 to 150        not hung         63 to 91         28 to 68
macro lead, fast             13 to 84         not hung         31 to 51         6 to 39
setup WNS / TNS, slow        -160 / -78.4 ns  not read         -139 / -83.7 ns  -122 / -50.4 ns
hold WNS / TNS, slow         -133 / -52.7 ns  not read         -85 / -44.4 ns   -68 / -19.4 ns
hold WNS / TNS, fast         -93 / -42.5 ns   not read         -59 / -52.2 ns   -52 / -26.2 ns
tree stage before repair     about 1 min      10 min           10 min           11 min
===========================  ===============  ===============  ===============  ===============

All figures are in ps unless marked. Figures for paths into and out of the
macros rest on their typical-only model and are estimates.

Repair
------

In E, ``repair_design`` took 31 s (56 buffers on 18 nets) and setup repair
5 minutes. Setup at the slow corner went from -122.4 ps to +0.5 ps with no
violating endpoint left, mostly by Vt swaps::

  0*    |  0 |   0 | 0 | -122.417 | -157991.0 | -50080.4 | 1427 | u_timer.g_macro[3].g_entry[4].u_gate.u_icg/ENA
  1200* | 17 | 157 | 7 |  -28.121 | -155815.7 |   -248.9 | 1427 | u_ctx_bank.g_bank[7].u_sram_lo.u_macro/wd_in[5]
  final | 17 | 210 | 7 |    0.481 | -155599.5 |      0.0 |    0 | u_ctx_bank.g_bank[0].u_sram_hi.u_macro/wd_in[124]

Hold repair alone on E's tree checkpoint (``hold_only.tcl`` in the run's
folder, scan_en and mbist_mode free, margin 10 ps, HB cells allowed) took
3.4 minutes and inserted 2,707 buffers (+2.1% area). Hold came out at
+10.7 ps slow and +10.0 ps fast with no failing endpoint, and the setup WNS
stayed at -122.4 ps (TNS -50.4 ns before, -51.7 ns after)::

  0     |  0 |    0 | 0 | +0.0% | -71.029 | -26363.023 | u_rx_if.u_buffer.entry_data[259]$_DFF_P_/D
  final | 66 | 2707 | 0 | +2.1% |  10.001 |      0.000 | cq_data[86]$_DFF_P_/SI

Of the 1,406 endpoints that failed setup on E's tree checkpoint, 1,309 are
macro inputs (worst -118.1 ps), 33 clock gate enables (worst -122.4 ps) and
64 flops (worst -32.6 ps). A gate is clocked about 90 ps ahead of its flops, so
its enable path loses the branch's latency. The macro inputs lose the macro's
lead: the address, write data and enables leave flops at the mean and are
captured by a macro clocked up to 68 ps earlier, and at placement (ideal
clocks) they had only 20 ps. We did not separate whether the former setup
repair stalled on the shift paths, now held out of it, or on the macros that
were clocked 150 ps early.

What is still open
------------------

* Skew in E is 85 ps at the slow corner, against a target well under 60 ps.
  The branch analysis of E (``build/cts_newplace/reports/branches_slow.rpt``)
  shows branch means from 466 to 515 ps after the macros were padded, though
  the padding had left every branch within 18 ps. The macro drivers take 25 fF
  off leaves of the gates' tree, which moves the gates that share them (the
  timer branches came out 27 ps early), and the ungated register tree spreads
  by 50 ps inside itself (depth 10 to 11). The drivers should go in before the
  branches are balanced.
* Macro leads in E miss 50 +- 15 ps at both corners together: at the slow
  corner 28 to 68 ps, at the fast 6 to 39 ps. The macro path is richer in wire
  than the register path, so it slows less at the slow corner than the delay
  cells can make up. Fifteen macros have a fast lead under 35 ps, and four
  miss the window at the slow corner.
* The padding costs 6 to 8 minutes, about a minute a round for the full
  timing update at two corners.
* Hold repair after setup repair was not run to its end: in E it started
  from 7,365 endpoints (WNS -68.2 ps, TNS -26.2 ns) and the session was
  stopped a minute in. The hold figures above come from hold repair alone on
  E's tree checkpoint, so the stage has not been seen to close setup and hold
  together.
* Insertion rose from 425 to about 494 ps at the slow corner, because every
  branch is padded up to the latest.
* The placement written at 18:09 was not run.
* Clock-pin slew at the typical corner (60 ps at most) and the port skew
  check were not read, and ``signoff`` was not run on any of these trees.
* The make stamp of the tree stage does not list ``clock_balance.tcl``, so a
  change to it alone does not rerun the stage.
