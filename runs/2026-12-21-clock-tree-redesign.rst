Clock tree redesign
===================

The third routing signed off with a clock tree that cost margin everywhere
else. In the flow's own report core_clk had 188.5 ps of register skew and a
mean insertion of 602.6 ps at SS on a 311 x 193 um core, and the macros led
the mean register by 39.9 to 77.7 ps. The tree builder put every clock gate
and macro on a tree of its own ahead of the registers, built a tree under
each gate, and the flow then padded every gated branch to the latest one,
which timer macro 0's read gate set 60 ps after the next. The aims for the new
tree, in the same report at the CTS stage, were register skew at most 80 ps
and mean insertion at most 400 ps at SS, and every macro 35 to 65 ps ahead
of the mean register.

All attempts ran the CTS stage alone from the third routing's stitched
placement (frozen RTL of f94725d), in separate build folders, with the flow's
6 threads. Figures are from each run's clock_tree.rpt.

What changed
------------

* **Clock gates by their registers.** Each gate is split into copies
  (ICGx2, LVT) that drive at most 16 registers within 20 um, placed at the
  centre of their registers. The gates become leaves of one register tree
  instead of roots of trees of their own, and their enables gain most of the
  insertion delay. On the frozen placement this gives 976 copies, 1,093 gates
  in all.
* **One tree for the root nets**, with leaves of up to 12 sinks within 40 um
  (the capacitance-based clustering held about 3.5 sinks a leaf and built one
  level more).
* **Padding only early branches**, up to the median register for core_clk.
  Registers that share a leaf with gates get a leaf buffer of their own, so
  that padding that leaf does not delay the gates under it. fab_clk keeps its
  target at the latest branch, because its paths have hundreds of
  picoseconds to spare.
* **A macro trunk.** The macros come off the clock while the tree is built.
  For each quarter of the core a root buffer beside the tree's root, on the
  clock port's net, drives the wire to a buffer at the centre of that
  quarter's macro clock pins. Each macro then gets a driver and delay cells
  to its 50 ps lead.

Attempts
--------

==  ==========================================  ============  ============  ==================  ==================
#   Change                                      Skew SS/FF    Mean SS/FF    Macro lead SS       Macro lead FF
==  ==========================================  ============  ============  ==================  ==================
0   third routing's tree                        188.5 / 94.0  602.6 / 364   39.9 to 77.7        20.9 to 50.3
1   gates split, one tree, median padding       72.7 / 49.5   422.5 / 257   11.8 to 61.8        -7.9 to 33.6
2   leaves of 12 in 40 um, macro taps higher    100.5 / 57.1  617.8 / 393   131 to 290          28 to 167
3   buffer-only pads, driver at the tap         93.0 / 58.6   393.9 / 241   -12.1 to 86.5       -61.9 to 23.1
4   leaf buffers for registers beside gates     142.7 / 103   414.6 / 255   24.3 to 112.8       0.5 to 72.9
5   4, with a BUFx4 at each macro's tap         64.4 / 47.3   373.9 / 229   -12.0 to 87.0       -12.8 to 58.4
9   5, macros left on the builder's tree        64.1 / 34.8   407.1 / 245   -27.2 to 22.0       -25.4 to 4.3
11  5, macro trunk from one root buffer         57.2 / 42.1   371.9 / 228   7.2 to 78.7         -26.3 to 39.1
12  5, macro trunk from four root buffers       57.2 / 42.1   380.1 / 235   30.8 to 79.8        1.7 to 57.1
13  12, repeaters every 90 um on the trunk      57.2 / 42.1   380.1 / 235   47.8 to 70.6        26.3 to 46.2
==  ==========================================  ============  ============  ==================  ==================

Attempts 6 to 8 (re-tapping each macro by its measured lead, a second tree
builder run for a macro net, and a hand-built macro tree from the port) did
not converge or stopped with an error and gave no report. Attempt 10 hung the
trunk on the output of the tree's root buffer, and the four long wires made
the mean register about 100 ps later, so it was stopped.

At this stage the resizer's hold repair added about 3,400 buffers in every
attempt from 5 on (54,421 to 57,830 cells in attempt 13), nearly all on scan
inputs. We expect, but have not traced, that chain neighbours now sit on
different leaves more often than under the old tree's large gated branches.
The old tree's repair here stopped after 47 buffers with hold still at
-44.0 ps, and later stages met hold on it with few cells. The stage's log counts only the
last pass (15 buffers), so the cell count is the figure to read. Attempt 13
ended at setup -1.2 ps and hold +15.9 ps at SS and +6.3 ps at FF::

  core_clk slow registers  9534  insertion min  353.3 mean  380.1 max  410.5  skew  57.2 ps
  fab_clk  slow registers   541  insertion min  172.6 mean  184.3 max  196.7  skew  24.1 ps
  after repair slow setup: worst -1.2 ps, total -1.8 ps
  after repair slow hold: worst 15.9 ps, total 0.0 ps
  after repair fast hold: worst 6.3 ps, total 0.0 ps

Attempt 13 is in the flow (commit 398bc82). The register tree meets both
aims. The macro leads meet the 35 to 65 ps window at neither corner in full:
at SS they run from 47.8 to 70.6 ps (three macros over 65), and at FF from
26.3 to 46.2 ps (eight under 35). With a bare trunk (attempt 12) the far
quarter's macros led by only 2 to 14 ps at FF, because a long wire keeps its
delay at FF while the registers' buffers speed up. The repeaters took most of
that wire delay out, but the delay cells that set each lead still scale
differently from the register tree between the corners, so one chain cannot
hit 50 ps at both. The sign-off check that covers the macro lead is hold at
FF in every mode.

Not measured here: the clock-pin slew at TT and the port-register window that
sign-off checks, and the equivalence, scan and Vt checks with the split gates.
These are measured on the next full routing.
