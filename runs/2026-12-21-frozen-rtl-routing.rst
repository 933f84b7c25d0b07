Frozen RTL routing: M2 and M3 held back at global route
=========================================================

This run takes the frozen RTL (commit f94725d) from a clean synthesis through
detailed routing, with more of M2 and M3 held back at global route (commit
f26f3f0). The flow ran with 6 threads and the detailed router with 10. All
timing uses the typical-only SRAM view with its 10% derate, so every slack
here is an estimate.

Clock tree
----------

The clean build repeats the frozen RTL's clock tree stage of the previous
record within a few tenths of a picosecond (that build ran with 4 threads)::

  core_clk slow registers  9534  insertion min  455.7 mean  510.7 max  646.4  skew 190.7 ps
  core_clk fast registers  9534  insertion min  281.1 mean  313.6 max  395.3  skew 114.1 ps
  after repair slow setup: worst -2.9 ps, total -5.6 ps
  after repair fast hold: worst 5.9 ps, total 0.0 ps

We measured the clock arrival of every register on a port path against the
mean register of its clock, the figure that sign-off's clocks check holds to
5% of the period (55.6 ps for ``core_clk``). On this tree the data ports'
registers lie within -27.2 and +19.6 ps at the slow corner and -15.1 and
+10.3 ps at the fast one, so the ``rx_`` register that was clocked 66 ps
early on the one-gate build is no longer an outlier. The reset pins reach
the macros only through the test-mode bypass, which the functional modes
hold off. The macros still lead the mean register by 46.5 to 73.2 ps at the
slow corner and 23.9 to 41.2 ps at the fast one, against about 50 ps (R9):
the padding cannot meet both corners with one chain.

Global route
------------

The first detailed route had most of its violations on M2 and M3 while M7
carried under 2% of the wire. Global route now holds back 65% of M2 and half
of M3, against a quarter before. A judge route on the clock-tree database
gave the usage below, and the flow's own route repeated it exactly.

=========  ==================  ==================
Layer      demand, 0.25        demand, 0.65 / 0.5
=========  ==================  ==================
M2         291,501 (29.6%)     164,991 (38.6%)
M3         433,131 (34.3%)     328,239 (39.1%)
M4         282,885 (25.9%)     367,804 (33.7%)
M5         220,621 (16.0%)     331,029 (23.9%)
M6         305,500 (25.2%)     339,440 (28.0%)
M7         26,889 (2.1%)       50,616 (3.9%)
=========  ==================  ==================

The left column is the route of commit 08354e9 (one port gate), the right one
the frozen RTL's, both before repair. Percentages are of the capacity left
after the adjustment. Wire length grew from 1,015,469 to 1,040,231 um, and
both routes of the stage ended with no overflow. Timing on the global routes::

  global route, before repair: overflow 0
  worst slack max -89.1
  worst slack min -10.4
  global route, after repair: overflow 0
  worst slack max -24.9
  worst slack min -1.6
  tns max -192.9

The worst setup paths end at the write data of context banks 6 and 7
(``wd_in[28]``, -24.9 ps) and at a ``pb_data`` port register (-18.1 ps). The
worst hold path is a timer row register (-1.6 ps).

Sign-off on the globally routed database
----------------------------------------

The netlist does not change after global route, so we filled the judge
route's database, wrote a final netlist and GDS from it, and ran the checks
that read only the netlist and the placement (``signoff run --only
gatesim,equiv,rtl,structure,crossings,placement,macros,grid``, 12 minutes).
Gate simulation, equivalence, the RTL comparison, placement, macros and grid
passed. Structure found 145 unread input bits and crossings found 246
crossings that no entry took, because the flat netlist names the AHB
command registers and the core's ready register by their output nets
(``cmd_data``, ``core_ready``). The configuration now lists the unread bits
with their reasons from the interface and names the registers as the netlist
does, and both checks passed on a second run. The fab_clk scan chain ends on
a ``cmd_inject`` flop whose ``scan_out`` the constraints time against
``core_clk``; it is listed as scheme ``other``, which sign-off takes on its
reason alone. Constraining that port against ``fab_clk`` would be cleaner, and
was left for later because it reruns the flow from global placement.

The project's own checks on that netlist: the scan shift simulation passed
through all 16 chains, the four-state reset simulation passed, no test logic
sits on a macro read path (at most 7 levels), and SLVT is 3.9% of 61,967
cells.

Detailed route
--------------

With the same router settings as before, the first pass took 40 minutes (48
before) and left 22,449 violations (25,278). M2 carries 96 mm of wire
instead of 156 mm and M7 29 mm instead of 15 mm. The violations on M2 fell
by a third, and more of them now sit on M4 to M7::

  pass 0, by kind    M2     M3     M4     M5     M6     M7
  eolKeepOut       4212    275   1200    427    329    238
  Recheck          2708   1921    961    690    353    111
  Short             568    231    744    639    754    515
  EOL               567     71    238     68     76     11
  Metal Spacing     232    649    784    366    576    128

The later passes, on 10 threads with 33.5 GB at the peak::

  pass 0  40 min  22,449 violations
  pass 1  68 min   2,385
  pass 2  34 min   1,123
  pass 3  15 min      61
  pass 4   5 min      35
  pass 5   5 min      35
  pass 6  15 min       2
  passes 7 to 47, 13 min together, 2 each

The router stopped after 3 h 35 min with two markers, both M4 spacing at the
east edge, where the timer macros of a stack are abutted::

  Metal Spacing  inst:u_timer.g_macro\[2\].u_sram.u_macro
                 net:u_timer.g_macro\[3\].macro_data\[0\]
                 (296.4480, 44.1360) - (296.4720, 44.1840) on M4

The pin nearest the edge of one macro lies closer than M4's spacing to the
other macro's obstruction, so no wire can reach it cleanly. Commit c68dbdb
stands the two macros of each stack 1 um apart.

Sign-off of the routed design
-----------------------------

``make fill final`` wrote the filled database, DEF, netlist and GDS, and the
full ``signoff run --record`` ran on them (52 minutes, beside a CI run), which wrote runs/signoff.csv.
It read the pending list of the previous commit, so the checks that now pass
also fail there on a stale row. What fails on the design itself:

============  ==============================================================
Check         Result
============  ==============================================================
slack         setup -39.2 ps at SS in func and mbist (``cq_ready`` to a
              ``cq_data`` port register, 43 endpoints); hold -6.2 ps at FF
              (67 endpoints); hold -39.4 ps at SS in shift from ``fab_rst_n``
              to its synchronizer
clocks        clock-pin slew 87.9 ps at TT on 3 of 10,075 pins (limit 60)
electrical    15 pins over 320 ps of slew at SS (worst 587 ps at place17186/A);
              44 input ports reach logic with no buffer
routing       the router's 2 spacing markers at the timer macros, and the
              4 open nets below
lvs           4 address nets of bank 4's lo macro open in the GDS
parasitics    the same 4 nets without parasitics
drc           M6.W.2 (482) and V7.M7.EN.1 (86), the power grid's via stacks
============  ==============================================================

Gate simulation (mbist_cycles 10,505 from all four starts), equivalence, the
RTL comparison, structure, crossings, placement, macros, grid, antennas,
power (156.6 mW at TT on the workload, 143.2 mW of it the macros' stated
figures), IR drop (0.70% on VDD, 0.52% on VSS), corners, sdc, constrained and
exceptions pass. Sign-off reads a clock latency of 466 ps, a skew of 157 ps
and port registers within 33.2 ps of the mean. The project's own checks on the routed netlist pass: scan
shift through all 16 chains, the four-state reset (8 control outputs known
after release), no test logic on a macro read path, and SLVT at 3.9%.

The flow's own report after extraction read setup -36.7 ps at SS and hold
-6.2 ps at FF, within 3 ps of sign-off. The flow repairs hold against the
functional constraints only, which declare no hold check on the reset pins,
so the shift mode's reset hold is never repaired. The slew misses and the
unbuffered inputs have not been traced yet. The ECO stage, which reruns
repair_design and timing repair on extracted parasitics, has not run.

The picture is the routed GDS, wires on M3 to M7 (M2 is left out, since its
rails cover every row at this scale).

.. image:: 2026-12-21-frozen-rtl-routed.png

Not run
-------

The ECO stage, the hand-off views and a second sign-off run with the current
pending list. The LVS opens have not been traced to a cause.

Power grid rules
----------------

The kit's deck ran on the GDS of the filled, globally routed database
(``signoff run --only drc``, 12 minutes, 128 of the die's 640 windows). Apart
from the eleven rules that stock blocks break too, two rules failed, both on
the power grid's via stacks from M5 up to M8::

  fail rule/M6.W.2: 467 of 'Max. vertical width of M6 : 640nm'
  fail rule/V7.M7.EN.1: 76 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

Where an M5 strap meets a 1.6 um M8 strap, pdngen builds M6 and M7 pads as
tall as the M8 strap (1.536 um), above M6's limit of 640 nm. Its V7 array also
spans the whole M8 strap while the M7 pad stops 32 nm short at each end, so the
end rows of cuts stand outside the pad. Over bank 0's west macro, for example::

  VSS via7_8 array   x 13.241-13.295  y 176.910-178.510
  VSS M7 pad         x 13.241-13.295  y 176.942-178.478
  V7 marker          x 13.252-13.284  y 176.914-176.946

Commit c2516b0 makes the M8 straps 576 nm wide on the same centres. A one-off
script (not kept) removed the grid from the same filled database and built it
again with the new straps, and the deck then found neither rule in the same
windows. The new power-grid database passes check_floorplan and ``signoff run
--early``. The static drop with the narrower M8 has not been analysed. The
routed database of this record still has the 1.6 um straps, because the grid
change reruns the flow from the power grid.
