Release 1.1 rebuilt in one run
==============================

Release 1.1's database was built again from an empty ``build/``, a link to a
folder under /var/cache, by one ``make final`` started at 17:29 UTC on
2026-12-23, with the flow inputs of commit 58a4c6a: the RTL, flow settings,
constraints and stage scripts have not changed since. ``make signoff`` then
ran in that build at commit 544cef6: every layout stage was up to date, and
it built the views and their read-back, ran the own checks and ``signoff run
--record``, which ended in **SIGNOFF PASS**. The commits after 58a4c6a change
the bench, its tests and faults, the CI target and the documents. The flow's
threads are pinned at 6, and at 13 for detailed route. From 17:54 to 18:12 a
CI run of a clean clone ran beside the flow (clock tree and global route), so
those two stages' times are longer than on an idle machine.

Stages
------

==================  =======  ===================================================
Stage               Time     Result
==================  =======  ===================================================
synthesis           6 min    49,870 cells (synth_cells)
floorplan to grid   2 min
global placement    8 min
place, stitch       1 min    16 chains
clock tree          9 min
shift hold          1 min
global route        49 min   overflow 0; after the second repair setup +6.9 ps,
                             hold +11.2 ps, as in release 1.1
detailed route      25 min   0 violations; 22.6 min in the router, peak
                             31.5 GB, 13 threads
pin check, fill,    1 min
extract
ECO                 19 min   1 setup, 43 hold and 10 slew swaps; then 22 delay
                             cells and 2 buffers, and a detailed route of the
                             touched nets with 0 violations; after it setup
                             +12.1 ps at SS, hold +8.1 ps at FF (the stage's
                             own timing)
pin check, final    4 min
==================  =======  ===================================================

The ECO stage ran its swaps and its delay cells and buffers in one pass here,
where release 1.1's build ran the stage twice, and it gave the same result.

Sign-off
--------

``make signoff`` took 31 min for the views, their read-back, the own checks
and the sign-off run. SIGNOFF PASS: 30 checks passed, faults among them (both
planted faults caught), and frozen, antenna, levels and record not
applicable. ``--record`` wrote runs/signoff.csv, and the file came out equal
to release 1.1's, byte for byte: setup +12.1 ps at SS, hold +7.1 ps, power
156.94 mW, 49,870 synthesised cells, wire length 879,620 um. The views that
``make views`` built equal the committed ones (rebuilt, 6 of 6, and ``git
status`` showed no change under views/). The own checks on the final
netlist: scan shift 16 chains, read path, Vt mix 4.5% SLVT of 61,937 cells,
four-state reset, and the view read-back 24 of 24 items.

Timing, power and IR drop rest on the typical-only SRAM view and are
estimates.
