Runs
====

One row per run that decided something. Timing is the ``func`` mode at the
slow corner (SS, 0.63 V, 100 C, 5% OCV, 10% on the macros). Before the clock
tree it uses ideal clocks and estimated wire parasitics, and every figure
rests on the typical-only SRAM view, so all of them are estimates. Overflow is
the total of a global route stopped after five rip-up rounds (three for the
first run). Area is OpenROAD's design area after placement, standard cells and
the 25,281 um2 of macros together.

==========  ===============================  ==========  =======  ==========  =======  ========  ======  ========
Date        Run                              Stage       WNS ps   TNS ps      Hold ps  Overflow  DRC     Area um2
==========  ===============================  ==========  =======  ==========  =======  ========  ======  ========
2026-12-20  first placement                  placement   +20.3    0           n/a      5,031     n/a     33,277
2026-12-20  A: bank pairs in one column      placement   +11.9    0           n/a      1,435     n/a     33,325
2026-12-20  B: timer stacks at east edge     placement   +9.7     0           n/a      854       n/a     33,397
2026-12-20  C: B, local read mux kept        placement   +3.2     0           n/a      48        n/a     33,415
2026-12-20  first clock tree (on first run)  clock tree  -159.9   -78,430     -132.9   n/a       n/a     n/a
2026-12-20  port registers, pair mux kept    placement   +4.9     0           n/a      31        n/a     33,400
2026-12-20  clock tree with branch padding   global rt.  -1.7     -7.5        +4.4     2         n/a     n/a
2026-12-21  macro pins on tracks             global rt.  -67.1    -1,415.9    +4.6     0         25,278  n/a
2026-12-21  frozen RTL, M2 and M3 held back  global rt.  -24.9    -192.9      -1.6     0         22,449  n/a
2026-12-21  frozen RTL, routed (sign-off)    routed      -39.2    -448.0      -6.2     0         2       n/a
2026-12-21  second routing (sign-off)       routed      -43.2    -624.2      -14.8    0         0       n/a
2026-12-21  third routing, global route      global rt.  -21.9    -90.6       -22.0    0         18,759  n/a
2026-12-21  third routing, ECO (sign-off)    routed      +10.5    0           +3.5     0         0       34,931
2026-12-21  clock tree attempt 13            clock tree  -1.2     -1.8        +6.3     n/a       n/a     n/a
2026-12-22  validation run, global route     global rt.  -17.3    -35.8       +9.7     0         n/a     n/a
2026-12-22  validation run, ECO (sign-off)   routed      +12.0    0           +6.5     0         0       n/a
2026-12-22  release 1.0, global route        global rt.  +20.2    0           +14.8    0         16,863  n/a
2026-12-22  release 1.0, ECO (sign-off)      routed      +8.3     0           +10.2    0         0       34,698
2026-12-22  release 1.1, global route        global rt.  +6.9     0           +11.2    0         16,175  n/a
2026-12-22  release 1.1, ECO (sign-off)      routed      +12.1    0           +7.1     0         0       34,750
2026-12-23  1.1 rebuilt, global route       global rt.  +6.9     0           +11.2    0         16,175  n/a
2026-12-23  1.1 rebuilt, ECO (sign-off)     routed      +12.1    0           +7.1     0         0       34,750
==========  ===============================  ==========  =======  ==========  =======  ========  ======  ========

Hold is not meaningful before the clock tree and is left out there. The DRC
column of the third routing's and release 1.0's global-route rows and of the
two rows before the frozen RTL's routed row is the detailed router's count
after its first pass, and of the routed rows its count at the end, and the overflow there is
that of a full global route with 20 rip-up rounds. The area of the third
routing's and release 1.0's routed rows is the final database's design area.
Release 1.0's rows come from one clean ``make signoff``, and its global-route
row is taken after the stage's second repair, as is release 1.1's. Release
1.1's database was built by ``make final`` from a clean clone, with the ECO
stage run again after a change to it, and signed off by ``make signoff`` in
the same build (run record "Release 1.1"). The rebuilt rows come from one
``make final`` from an empty build with release 1.1's flow inputs and the
``make signoff`` after it (run record "Release 1.1 rebuilt in one run").
The first clock tree row is before repair, whose first attempt did not converge in 17
minutes and was stopped. The second is after setup and hold repair at both
corners, with the worse corner's hold.

Records:

* "Global-route congestion: bank pairs in one column, timer stacks at the east
  edge" (runs A, B and C).
* "Placement with port registers, early write-buffer decisions and the kept
  pair mux".
* "Clock tree: gated branches and macro clocks".
* "Clock tree with branch padding on the current placement".
* "First routing: macro pins on tracks, global route repaired twice".
* "Frozen RTL routing: M2 and M3 held back at global route".
* "Second routing: fixed grid and timer gap, port buffers, shift hold, ECO".
* "Third routing: fab_clk scan budget, output buffers, endpoint delay cells,
  swap ECO".
* "Clock tree redesign" (attempt 13 on the third routing's placement).
* "Validation run" (commit 398bc82).
* "Release 1.0" (the clean ``make signoff`` of commit 9cc236d).
* "Release 1.1" (the timer disarm and zero-credit POST of commit 59eeb42).
* "Release 1.1 rebuilt in one run" (``make signoff`` at commit 544cef6).

signoff.csv holds the main figures of the last full sign-off run, the
``make signoff`` of release 1.1 rebuilt at 544cef6, which wrote the file equal
to that of release 1.1's first sign-off. It is written by ``signoff run
signoff/tpe.toml --record`` and compared by the check ``record`` in later
runs, the release run among them.
