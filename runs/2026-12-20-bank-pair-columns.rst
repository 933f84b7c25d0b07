Global-route congestion: bank pairs in one column, timer stacks at the east edge
===============================================================================

The placed design met timing (+20.3 ps) but did not route. A global route
with three rip-up rounds left 5,031 gcells of overflow, 4,289 of them on M6,
and the full route had not converged after 21 extra rounds. Almost all of it
was horizontal traffic over the macros, where M6 is the only horizontal layer
left to signals.

Cause
-----

We traced every net in the congestion report back through its buffers to the
net that the netlist names. Read data of banks 1, 2 and 3 made up 37% of the
overflow, the write buses (``wr_data``, ``code_hi``, ``code_lo`` and the
macros' ``wd_in`` nets) another 35%. The floorplan put bank *b* in column
*b* mod 4 and in the north row for *b* < 4, so the two banks of each local
2:1 read mux (2k and 2k+1) stood in neighbouring columns. Each mux then pulled
256 read wires of one bank sideways over two macros to the other bank's
channel, and the east pair also crossed the timer stack, which stood between
the centre column and the east clusters. On top of that, the core grid's M6
straps ran over every macro and took about 11% of the only horizontal layer
there, although the macros are fed from M5.

Fixes
-----

* Column *k* holds banks 2k (north) and 2k+1 (south), so both banks of a
  pair put their read data at the same channel mouth (``floorplan.tcl``).
  ``check_floorplan.tcl`` now checks that each pair shares one column. It
  fails on the former placement with 13 misses, among them
  ``FAIL pair column 0: banks 0 and 1 stand at 4 macro positions``.
* The macro grid owns the M5 straps over the macros and joins them straight
  to M8, which takes the core grid's M5 and M6 straps off the macros and their
  2 um halo (``pdn.tcl``). Both nets stay connected (PSM-0040).
* The timer stacks moved to the east edge with an 8 um pin channel to the
  west, so the east clusters sit 17.7 um closer to the centre and no context
  bus crosses a timer macro. The centre column is now 90.6 um wide.

Runs
----

All runs use the same placement scripts and settings and are probed by
``make congestion`` (``congestion.tcl``: five rip-up rounds, adjustment 0.25
on M2 to M7). The baseline was probed with three rounds. Timing is the
``func`` mode report at placement (slow corner, setup).

==========  ========  ======  =====  =====  =====  ==========  =======  ========
Run         Overflow  M2      M4     M6     Other  WNS (ps)    TNS      Area um2
==========  ========  ======  =====  =====  =====  ==========  =======  ========
baseline    5,031     218     513    4,289  11     +20.3       0        33,277
A           1,435     90      217    1,126  2     +11.9       0        33,325
B           854       81      101    671    1     +9.7        0        33,397
C           48        2       10     36     0      +3.2        0        33,415
final       666       19      43     603    1      +2.3        0        33,224
==========  ========  ======  =====  =====  =====  ==========  =======  ========

* baseline: the former floorplan (``build/flow/probe``).
* A: bank pairs in one column and no M6 straps over the macros, timer stacks
  still beside the east clusters.
* B: A with the timer stacks at the east edge.
* C: B with the netlist of the current RTL, synthesized with a ``keep`` on
  ``pair_data`` in ``tpe_ctx_bank`` (a scratch copy, see below).
* final: B with the RTL of the working tree at the time (no ``keep``),
  rebuilt in ``build/flow`` by make with 4 threads. ``mbist`` has the same
  +2.3 ps and ``shift`` +740.8 ps, TNS 0 in every mode, SLVT 4.6%.

A and B ran on the netlist that the baseline placement came from. In B, the
nets behind the remaining overflow were, by share: ``wr_data`` 15%, read data
of banks 4 and 5 34%, ``read_next`` 3%. The overflow sits over the two macros
next to the centre column and in the band between them::

  drv:u_ctx_bank.wr_data      131  15.3%
  bank4.lo.read_data          101  11.8%
  bank4.hi.read_data           72   8.4%
  bank5.lo.read_data           68   7.9%

Synthesis does not keep the local read mux. ABC merges the bank select into
``AO222`` gates over banks 0, 2 and 4 (and 1, 3 and 5) followed by an
``AO221``, so one gate takes read data from columns 0, 1 and 2. It is placed
in column 1's channel (x = 74 um), and the read data of banks 4 and 5 runs
130 um west across the centre column to it::

  rd_out[0]: AO222x2@75,111{b4 b2 b0} -> AO221x1@88,99 -> OA21x2@111,99 -> SDFHx1@111,98

The placement of the bank pairs cannot help until the netlist has the pair
mux. Run C tests a ``(* keep *)`` on ``pair_data``, which made synthesis keep
it for 24 um2 more cell area. Its overflow fell from 854 to 48 gcells, and
the write buses are what is left (``wr_data`` 10%, ``pair_data`` 5%). C's
worst path is a port register (``pb_data[172]``, +3.2 ps), not the context
read.

.. image:: 2026-12-20-bank-pair-columns-congestion.png

Congestion of the final run over all layers (``make congestion``): blue
50 to 70%, light orange 70 to 85%, orange 85 to 100%, red full, dark red
overflow. The macros show high because only M5 to M7 count there. The hot
band is at the inner macros on both sides of the centre column, where the
read and write buses enter the clusters.

.. image:: 2026-12-20-bank-pair-columns-congestion-pair-mux-kept.png

The same map for run C, with the pair mux kept.

.. image:: 2026-12-20-bank-pair-columns-placed.png

The final placement.

Global placement time
---------------------

Global placement took 14 to 16 minutes on 8 threads. Timestamps on the log of
run A (4 threads) split its 12 minutes as follows:

==========================================  =======
Step                                        Seconds
==========================================  =======
placement without pins (-skip_io)           75
pin placement, initial placement            30
timing-driven pass 1 (repair_design)        225
routability passes (16)                     240
timing-driven pass 2, last iterations       110
==========================================  =======

The routability passes never reach their target (the weighted RUDY
congestion ends at 1.12) and stop only after three rounds without a new
minimum. The baseline ran 26 of them, 2,433 of its 2,765 iterations. With the
new floorplan they fell to 16 (A), 21 (B), 19 (C) and 13 (final). Global
placement then took 12.3 minutes (B), 14.8 (C) and 23 (final) on 4 threads,
the last two while other flows ran on the machine. Nothing was cut from the
placement itself, because no run compared the global route with and without
the routability passes.

What was not checked
--------------------

* Static IR drop with the new macro grid was not analysed. Only the
  connectivity of both supplies was checked.
* No run went past global route, so detailed routing, hold and the clock tree
  are not judged here. The global route of every run was stopped after five
  rip-up rounds and still carries overflow.
* Run C changes the RTL in a scratch copy only. The RTL in the repository
  does not carry the ``keep``.
* Figures at placement use the estimated wire parasitics, and the macros'
  timing rests on their typical-only view (estimates).
