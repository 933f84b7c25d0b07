Release 1.1
===========

Release 1.1 is the database of the update unit with the timer disarm out of
RTS and the zero-credit POST (commit 59eeb42). ``make final`` built it from a
clean clone of that commit, with ``build/`` an empty link to a folder under
/var/cache, started at 22:06 UTC on 2026-12-22. Its ECO stage left two hold
misses and five slew misses that threshold swaps cannot fix, so the stage was
given delay cells and buffers (commits 3ec0065 and 0e206ad), and ``make
final`` ran again in the same build. The stage stamps hold the content of each
stage's inputs, so only the ECO, the pin check after it and the final stage
ran again. ``make signoff`` then ran in that build at commit 0e206ad: every
layout stage was up to date, and it built the views and their read-back, ran
the own checks and ``signoff run --record``. The commits between 59eeb42 and
0e206ad change the bench, the protocol models, the documents, the CI target,
check_floorplan.tcl and eco.tcl, and no other stage's input. The flow's
threads are pinned at 6, and at 13 for detailed route.

What changed in the design
--------------------------

* A TIMEOUT on a QP out of RTS, and a TIMEOUT that reads a double-bit error,
  disarm the timer with ``gen += 1``. Before, a QP left out of RTS by an
  uncorrectable context read kept its expired entry, which sent a TIMEOUT at
  every sweep until SETUP. The ecc run saw 12 or 13 further TIMEOUT events in
  six sweeps with the old update unit, for each of the four readers of the
  damaged word, and none with the new one.
* A POST with nothing outstanding goes out with zero credits, and credits stay
  at zero until an ACK brings the remote's count. Before, a QP whose remote
  once advertised zero credits could never send again. The timeout run's
  zero-credit case failed on the old update unit (no SEND, NO_CREDIT with
  nothing outstanding) and passes on the new one.

Synthesis gave 49,890 cells, against 49,518 for release 1.0.

Stages
------

==================  =======  ===================================================
Stage               Time     Result
==================  =======  ===================================================
synthesis           1 min    49,890 cells
floorplan to grid   2 min    check_floorplan passes
global placement    8 min
place, stitch       1 min    16 chains
clock tree          6 min    see below
shift hold          1 min    shift hold +26.6 ps at SS, +10.1 ps at FF
global route        43 min   overflow 0; two repairs, see below
detailed route      35 min   0 violations after 7 passes, 13 threads, 32.0 GB
pin check           0 min    0 pins missed
fill, extract       2 min
ECO, swaps only     4 min    1 setup, 43 hold and 10 slew swaps; two hold and
                             five slew misses left (below)
ECO, cells          22 min   22 delay cells, 2 buffers, detailed route of the
                             touched nets: 0 violations after 4 passes, 35.8 GB
pin check, final    2 min    0 of 218,818 pins missed; 58% utilization
==================  =======  ===================================================

Clock tree
----------

The flow's own report at the end of the CTS stage::

  core_clk slow registers  9535  insertion min  342.5 mean  372.2 max  411.6  skew  69.1 ps
  fab_clk  slow registers   541  insertion min  167.3 mean  175.5 max  191.9  skew  24.6 ps
  core_clk fast registers  9535  insertion min  213.0 mean  231.6 max  266.1  skew  53.1 ps
  fab_clk  fast registers   541  insertion min   97.1 mean  102.1 max  112.5  skew  15.4 ps

The macros lead the mean register by 44.8 to 67.0 ps at SS (bank 6 lo is the
one above 65 ps) and by 23.7 to 43.7 ps at FF, where six of the twenty lead by
less than 35 ps (banks 4 hi and lo, bank 6 hi, timer macros 0, 1 and 3).

Global route
------------

==========================  ===================  ===================
Figure                      Release 1.0          Release 1.1
==========================  ===================  ===================
setup before repair, SS     -79.6 ps             -86.8 ps
hold before repair          -8.1 ps              -4.2 ps
setup after the full route  -40.9 ps             -10.0 ps
hold after the full route   -16.7 ps             +7.5 ps
setup after second repair   +20.2 ps             +6.9 ps
hold after second repair    +14.8 ps             +11.2 ps
==========================  ===================  ===================

The second repair found 112 setup endpoints below its margin, led by
receive-buffer entries behind rx_data, and 169 hold endpoints, and added 62
hold buffers. The worst setup endpoint after it is
``u_rx_if.u_buffer.entry_data[47]`` at +6.9 ps.

Detailed route and ECO
----------------------

Detailed routing took 35 minutes on 13 threads, at most 32.0 GB::

  pass           0       1      2    3   4  5  6
  violations     16,175  1,659  801  16  9  9  0

The ECO's swaps brought setup at SS from +7.0 to +12.1 ps and hold from -17.0
to -3.3 ps at SS and from -13.5 to -9.8 ps at FF, and left these::

  u_output.u_pb_queue.fifo_data[939]$_DFF_P_/SI  -9.8 ps at FF (from scan_in[5])
  core_cmd_data[222]$_DFF_P_/SI                   -2.1 ps at FF (from scan_in[4])
  u_stage_c.u_gate.u_icg/SE                       356.3 ps slew, limit 320
  u_stage_c_u_gate_u_icg_1/SE                     355.2 ps
  u_stage_c_u_gate_u_icg_2/SE                     353.0 ps
  _67486_/B, _69316_/B                            326.4 ps

Both hold misses run from a scan_in port through its input buffer, already at
the slowest threshold, straight to the first flop of a chain, whose clock
arrives 46 ps after the reference register at FF. No swap can add delay there.
The three test enables hang on one scan_en net that a BUFx16f drives over
110 um, and the two NOR2 inputs sit 46 um from the SDFHx1 that drives them
(``u_ctx_bank.wr_data[78]``, already SLVT after the slew swap). Each is a
long wire that only a new cell can split.

The ECO stage now inserts delay cells at every endpoint below its 9 ps hold
margin and a BUFx4f halfway between each such net's driver and its violating
loads, places only the new cells, and routes the touched nets again, but only
when the swaps leave a hold miss below 0 ps or a pin over the slew limit. Here
it inserted 22 delay cells (hold at FF from -9.8 to +8.1 ps on the stage's
parasitics) and two buffers, and the detailed route of the touched nets ended
with 0 violations after four passes (106, 18, 18, 0). The final stage's own
extraction read setup +12.1 ps at SS and hold +6.9 ps at FF.

Own checks and sign-off
-----------------------

``make signoff`` ran the project's own checks on the final database:

==================  ==============================================================
Check               Result
==================  ==============================================================
views read-back     PASS, 24 items
scan shift          PASS, 16 chains, 46 bits each through up to 636 flops
four-state reset    PASS, 8 control outputs known in all 276 core and 123 fabric
                    cycles after release
read path           PASS, no test logic behind the 20 macros, at most 6 levels
Vt mix              PASS, SLVT 4.5%, LVT 30.6%, RVT 65.0% of 61,937 cells
==================  ==============================================================

The first ``make signoff``, at commit 0e206ad, ended in SIGNOFF FAIL on
``rebuilt`` alone, since views/ still held release 1.0's views::

  FAIL  rebuilt      0 of 6 items passed, 0 s
  SIGNOFF FAIL tpe (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

Its views and record were committed (58a4c6a), and ``make signoff`` ran again
in the same build. Every stage and view was up to date, and it ran the
read-back, the own checks and the sign-off (abridged)::

  PASS  lock, rebuilt, size, structure, bench, design, equiv, crossings, coverage
  PASS  mutants      2 of 2 items passed, 304 s
  PASS  lvs          7 of 7 items passed, 327 s
  PASS  gatesim      24 of 24 items passed, 403 s
  PASS  electrical   19 of 19 items passed, 530 s
  PASS  slack        54 of 54 items passed, 534 s
  PASS  drc, ir, exceptions, constrained, clocks, sdc (and placement, grid,
        parasitics, corners, macros, power, rtl)
  PASS  routing      5 of 5 items passed, 1285 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tpe: 29 passed; not applicable: frozen, antenna, levels, faults, record

With that record committed, ``signoff run signoff/tpe.toml --release -v`` on
the same build ended in SIGNOFF PASS: 30 checks passed, rebuilt (6 of 6) and
record (18 of 18) among them, and frozen, antenna, levels and faults were not
applicable.

Timing, power and IR drop rest on the SRAM macros' typical-only view and are
estimates.

==========================  ====================  ====================
Figure                      Release 1.0           Release 1.1
==========================  ====================  ====================
setup at SS                 +8.3 ps               +12.1 ps
hold at FF / TT / SS        +10.2 / +16.2 / +24.1  +7.1 / +12.2 / +16.4
shift setup at SS           +692 ps               +747 ps
core_clk port registers     44.4 of 55.6 ps       26.0 of 55.6 ps
core_clk mean arrival, SS   332.7 ps              336.8 ps
clock-pin slew at TT        41.6 ps               43.5 ps
data slew, worst            301 ps                315.2 ps
wire                        868,797 um            879,620 um
cells in the final netlist  61,374                61,937
hold buffers                7,031                 6,951
power at TT                 156.8 mW              156.9 mW
IR drop, VDD / VSS          1.31% / 0.83%         1.31% / 0.83%
MBIST                       11,529 cycles         11,529 cycles
==========================  ====================  ====================

The worst setup path at SS runs from the arbiter's write-buffer hit register
``r_index[2]`` to the write data of bank 0 lo, and the worst hold paths at FF
from ``rx_data`` ports to receive-buffer entries (+7.1 ps, ``rx_data[39]`` to
``entry_data[199]``).

Not run or not checked
----------------------

* No ``make signoff`` from a clean clone of the release commit was run: the
  database was built at 59eeb42, its ECO stage again at 0e206ad, and signed
  off at 58a4c6a in the same build, as above.
* The first ECO run of the new delay-cell and buffer step stopped in detailed
  placement (DPL-0033), because the stage held its own buffers in place under
  names that insert_buffer had changed; 0e206ad fixed that, and the stage ran
  again.
* The slew figures of the ECO stage after its cells come from parasitics that
  the touched nets do not yet have; only the final extraction and sign-off
  read them after the route.
