Placement with port registers, early write-buffer decisions and the kept pair mux
==================================================================================

Run of commit 8d949a6 in build/flow with ``make place report image congestion``
(6 threads). It is the first placement of the RTL with the fixes of the first
placed timing report, on the floorplan of "Global-route congestion: bank pairs
in one column, timer stacks at the east edge".

Cause
-----

The first placement met timing by only 20 ps at three places. ``rx_ready`` was
a register ANDed with the reset synchronizer output, so the port path ran from
``u_core_reset_sync.stage2`` through the test mux, the reset net's buffers and
an AND2 (336 ps of 356). The far banks' ``ce_in``, ``we_in``, ``addr_in`` and
``wd_in`` came from ``u_arbiter.wr_qp`` through an 11-bit compare and about 17
levels, then 230 ps of wire. ``rx_valid`` reached its buffer flops through five
levels. Synthesis had also merged the local read mux of each bank pair into
the final bank select, which pulled read data across the columns.

Fixes
-----

* Each reset synchronizer gives a port reset one edge ahead of the logic
  reset, and the ready and valid outputs come straight from their own flops.
* The write buffer decides match, replace, direct bank and drain eligibility in
  W and registers them, so R drives the macros from flops through the collar.
* Every flop fed by ``rx_valid`` picks between two precomputed values.
* The distance-1 bypass select has seven copies.
* ``pair_data`` in ``tpe_ctx_bank`` carries a keep attribute.

Results
-------

==============================  ==============  ==============
Figure                          Before          After
==============================  ==============  ==============
cells after synthesis           47,529          49,610
flops                           10,030          10,068
func WNS at placement (SS)      +2.3 ps         +4.9 ps
func TNS                        0               0
rx_ready slack                  +23.4 ps        +101.6 ps
overflow (5 rip-up rounds)      666             31
overflow M2 / M4 / M6           19 / 43 / 603   1 / 11 / 19
SLVT share                      4.6%            3.9%
design area (cells and macros)  33,224 um2      33,400 um2
==============================  ==============  ==============

The "before" column is the final run of the congestion record, on the RTL of
that time. Slack of the single paths comes from the RTL's own placement trials
in a separate build folder on the same floorplan. The worst paths now are
``pb_data`` flops fed from the ``pb_ready`` pin (+4.9 ps) and the write data of
bank 6 (+5.3 ps)::

  pb_data[47]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1036.3 1031.4    4.9 (MET)
  u_ctx_bank.g_bank[6].u_sram_lo.u_macro/wd_in[116] (fakeram_256x128) 1028.0 1022.7    5.3 (MET)

The cell count grew by 2,081 with the duplicated selects, the registered
write-buffer decisions and the kept pair mux. ``WB_DEPTH`` stays at 6, the
value that came nearest 48,000 at the first synthesis (4 gave 46,649 and 8 gave
49,604 with 10,570 flops, more than the 10,400 that 16 chains of 650 hold).

What was not checked
--------------------

Timing uses ideal clocks, estimated wire parasitics and the typical-only SRAM
view, so every figure is an estimate. The global route was stopped after five
rip-up rounds with 31 overflows left. Hold, the clock tree, detailed routing
and IR drop were not run on this placement.
