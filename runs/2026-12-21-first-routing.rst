First routing: macro pins on tracks, global route repaired twice
=================================================================

This run takes the placed design through the clock tree, global route and
detailed route on M2 to M7 for the first time, from a clean build of commit
08354e9 (``make final`` into an empty build folder). All timing here uses the
typical-only SRAM view with its 10% derate, so every slack is an estimate.

Macro pins off the routing grid
-------------------------------

The first detailed route, on the floorplan of commit 74aab5b, stopped 20% into
its first pass::

  [WARNING DRT-0419] No routing tracks pass through the center of Term
      u_ctx_bank.g_bank\[0\].u_sram_hi.u_macro/rd_out[0]
  [ERROR DRT-0255] Maze Route cannot find path of net
      u_ctx_bank_g_bank_1__u_sram_lo_u_macro_clock_driver_net ...

Every macro pin is a 24 nm square of M4 at the macro's edge, and the router
reaches it only where an M4 track runs through its centre and an M5 track
crosses it. The pins lie on a 48 nm grid from the macro's corner, but the north
row starts 12 nm off the M4 track grid, and the mirrored macros (MX and R180)
flip their pins by half a pitch. All 4,828 macro signal pins were off the
tracks, and the router had used 32 GB on 12 threads when it stopped.

The floorplan now moves each macro by less than one pitch, towards the core's
centre, until its pins' centres lie on both grids, and check_floorplan holds
it (``macro pins on tracks``: 4,828 of 4,828 off on the old placed database,
0 after the change). The next detailed route printed no DRT-0418 or DRT-0419.

Global route
------------

The incremental route after repair had stopped on GRT-0116 where the hold
buffers went in, so ``global_route.tcl`` now routes the whole design, repairs on
its parasitics, and routes it all again. Both routes end with no overflow.

==========================  ================  ================
Figure                      before repair     after repair
==========================  ================  ================
Overflow                    0                 0
Use of capacity             21.55%            21.53%
Wire length                 1,015,469 um      1,013,354 um
Setup WNS, slow             -90.0 ps          -67.1 ps
Setup TNS, slow             not read          -1,415.9 ps
Hold WNS                    -12.3 ps          +4.6 ps
==========================  ================  ================

The clock tree itself came out worse than on the previous placement, although
only the macros moved (by under 48 nm): ``core_clk`` skew is 190.1 ps at the
slow corner (insertion 455 to 645 ps, mean 513) and 107.2 ps at the fast one,
where the previous placement gave 138.3 and 72.6. After the tree's repair the
slow corner's setup WNS was -57.7 ps (TNS -229.6 ps), against -2.0 ps before.

Two kinds of path remain after the second route::

  u_rx_if.u_buffer.entry_data[68]$_DFF_P_/D          -67.1 (VIOLATED)
  u_output.u_pb_queue.u_port_gate.u_icg/ENA          -53.8 (VIOLATED)

The first is an input port path (``rx_data[68]``, 722 ps of budget) on which
hold repair put an HB4xp67 delay cell and a BUFx2 (275 ps together) while the
capturing register is clocked 66 ps before the mean arrival that the budget
counts from. The second is the clock-gate enable of the packet builder's port
register, which depends on ``pb_ready`` (555 ps of budget) through three cells,
against a gate whose clock pin is 272 ps ahead of the mean register and whose
setup is 94 ps. The second needs an RTL change: the port register's enable
must not depend on ``pb_ready`` within the cycle.

Port register gates
-------------------

Each output queue clocked its whole port register (192 bits for the packet
builder, 128 for completions) through one clock gate, whose enable depends on
the ready input within the cycle. One gate of 192 flops needs a deep subtree
below it, so its clock pin arrived at 251.5 ps while the mean register arrived
at about 511 ps, and with 94 ps of gate setup the enable could not make it.
The RTL now gates the port register in eight slices on the same enable
(commit dc8454a), which puts each gate late in the tree. The port function is
unchanged, and ICGx2 cells go from 103 to 117 after synthesis.

The clock tree stage of both versions, with 4 threads (the enable slacks from
an OpenROAD report on 4_1_cts.odb, which reads about 2 ps worse than the
stage's own log):

==================================  ===============  ===============
Figure                              one gate         eight gates
==================================  ===============  ===============
Setup WNS / TNS after repair, SS    -57.7 / -229.6   -2.9 / -5.6
Hold after repair, SS / FF          +12.2 / +9.6     +13.7 / +5.9
core_clk skew, SS / FF              190.1 / 107.2    191.0 / 114.3
pb port gate enable slack           -60.4            +39.2
pb port gate clock arrival          251.5            374.2
cq port gate enable slack           +46.2            +66.6
==================================  ===============  ===============

The worst setup path after repair is now an ``rx_`` input register
(``u_rx_if.u_buffer.entry_data``, -2.9 ps). The frozen RTL has not yet been
routed, so the rest of this record is on the one-gate version.

Detailed route
--------------

The router ran on 10 threads with 32 GB at its peak. Its passes were slow and
left many violations, most of them on M2 and M3 where the cells' pins are
reached, while M7 carried 15,033 um of the 896,839 um of wire (1.7%)::

  pass 0  48 min  25,278 violations
  pass 1  65 min   3,411 violations
  pass 2  2,281 violations at 80% of the pass, after 28 min

  pass 0, by kind    M2     M3     M4
  eolKeepOut       6741    797    850
  Recheck          2997   1908    632
  Short            1900    609    636
  EOL              1217    226    180
  Metal Spacing     510   1187    802

The global route held back a quarter of M2 and M3 and 15% above, and its
overall use of 21.5% hides how crowded the lower layers are around the pins.
The next run holds back more of M2 and M3 so that more wire goes up to M5 to
M7, and is judged by the first pass's count before the router is left to
finish.

Not run
-------

Fill, the final database and GDS, the ECO stage and every sign-off check that
needs them were not reached, since the router had not finished its passes.
