# Holbaek-TPE

Holbaek-TPE is the RDMA transport event pipeline of one 400GbE port. It takes
receive events from the header parser and doorbells from the doorbell engine,
reads each queue pair's context from SRAM, checks PSN and window, updates
credits, ACK coalescing and retry state, and sends ACK, NAK, SEND and
retransmit requests to the packet builder and completions to the host. It
issues one event per cycle at 900 MHz, back-to-back events on one queue pair
included. The block is built flat in ASAP7 from SystemVerilog with our own
Yosys and OpenROAD scripts, one per stage, driven by make: 49,870 cells after
synthesis, 61,937 in the final database, and 20 SRAM macros.

**Release 1.1 is signed off.** It carries the update unit's timer disarm out
of RTS and its zero-credit POST rule (commit 59eeb42). It was signed off
first at commit 58a4c6a, on a database whose ECO stage ran twice (run record
"Release 1.1"), and then rebuilt in one run: `make final` from an empty
`build/` (a link to a folder under /var/cache) with the flow inputs of
58a4c6a, which no later commit changes, and `make signoff` at commit 544cef6,
which found every stage up to date, read the views back, passed the own
checks, and ended in SIGNOFF PASS: 30 checks passed, faults among them, and
frozen, antenna, levels and record were not applicable. Its
runs/signoff.csv came out equal to release 1.1's byte for byte, and the views
it built equal the committed ones. `signoff run signoff/tpe.toml --release`
on the same build then ended in SIGNOFF PASS with 31 checks passed, rebuilt,
faults and record among them (run record "Release 1.1 rebuilt in one run").
The commits after 58a4c6a change the bench, its tests and faults, the CI
target and the documents. Every figure below comes from these runs, whose
figures equal those of the first sign-off, unless its row says otherwise.

![placed floorplan](runs/2026-12-22-release-1.1-placed.png)

The floorplan of release 1.1 after placement, cells coloured by unit, drawn
by `make image` from the release's placed database. The sixteen
context-bank macros stand in four corner clusters, with the two banks of each
local read mux in one column above and below the middle band, and the four
timer macros at the east edge. The logic fills the cross of free core between
them, and the 15 um channels between the macro columns carry the banks' read
and write buses. The routed picture is runs/2026-12-22-release-1.1-routed.png.

## Targets and results

"Sign-off" in the last column is the `make signoff` of release 1.1 at
commit 58a4c6a, whose figures the rebuild at 544cef6 repeated.
Timing, power and IR drop rest on the typical-only SRAM view (a 10% derate on
its delays and the macros' stated power), so they are estimates.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV | 1.111 ns | met in func and mbist: worst +12.1 ps at SS, +117.7 ps at TT, +167.1 ps at FF (estimate) | sign-off, slack |
| Hold at every corner, every mode | 0 (6 ps kept for the top) | met: worst +7.1 ps at FF, +12.2 ps at TT, +16.4 ps at SS (estimate) | sign-off, slack |
| Fabric clock and scan shift | 2.5 ns, 10 ns | met; shift setup +746.9 ps at SS | sign-off, slack |
| Port budgets, uncertainty, modes | as the locked limits | pass (sdc, constrained, exceptions) | sign-off |
| Port registers near the mean clock arrival | 5% of the period | 26.0 ps of 55.6 ps for core_clk at SS (mean arrival 336.8 ps); 16.0 of 125 ps for fab_clk | sign-off, clocks |
| Clock-pin slew at TT | 60 ps | worst 43.5 ps, no pin over | sign-off, clocks |
| Data slew, capacitance | 320 ps, Liberty | no pin over at any corner, worst 315.2 ps at SS; capacitance worst 13.5 of 23.0 fF | sign-off, electrical |
| A buffer at every port | every port | pass | sign-off, electrical |
| Events per kcycle | at least 1,000 | 1,000 | sign-off, bench (workload) |
| Response latency | at most 8 cycles | 7 | sign-off, bench (latency) |
| MBIST of all 20 macros | at most 12,000 cycles | 11,529 on RTL and in the gate simulation of the routed netlist | sign-off, bench and gatesim |
| SLVT share | at most 32% | 4.5% SLVT of 61,937 cells in the final netlist | `make signoff`, checks/vt_mix.sh |
| Outline | 1.6:1 at 53% | 315.360 x 197.100 um (62,157 um2, the locked goal), 58% in the final database | sign-off, goals |
| Pin edges and layers | as specified; signals on M1 to M7 | held by check_floorplan and by the LEF read-back | CI, check-views |
| Global route | no overflow | 0 after both repairs | run record "Release 1.1" |
| Detailed route | no violation | 0 after 7 passes (35 min on 13 threads), and 0 after the ECO's route of its touched nets; every macro pin reached | sign-off, routing; times in the run record |
| LVS | every pin on its net | pass | sign-off, lvs |
| DRC | no class beyond a stock block's | pass | sign-off, drc |
| Static IR drop | 3% per rail | 1.31% VDD, 0.83% VSS (estimate) | sign-off, ir |
| Power on the workload | none set | 156.9 mW at TT, 143.2 mW of it the macros' stated figures (estimate) | sign-off, power |
| Scan chains | at most 16 of at most 650 | 16 chains, at most 636 flops (chain 15 the 536 fab_clk flops); all shift on the routed netlist | `make signoff`, checks/scan_shift.sh; CI holds the chains that stitching will cut |
| Four-state reset | no unknown control output | 8 outputs known after release | `make signoff`, checks/four_state_reset.sh |
| No test logic between macro read data and first flop | none | none, at most 6 levels | `make signoff`, checks/read_path.sh |
| Hand-off views read back | every view | 24 of 24 items | `make signoff`, checks/views_check.sh |
| Mutants | 85% of 30, 70% of 20 more | 96.7% and 95% | sign-off, mutants |
| Coverage | 90% of lines and branches | 100% of lines and 99.5% of branches by the main bench, which binds at a release; 100% of branches with the test port bench | sign-off (`--release`, and `make signoff`), coverage |

## Status

Closed since release 1.1, in the bench, its tests and CI (the RTL, flow and
views are release 1.1's):
- **The bench's codes come from the interface.** The bench, its reference
  model and its scoreboard import tb/tpe_tb_pkg.sv, which holds the port
  formats, completion status codes, context layout, command opcodes and
  counter indexes as the interface's tables give them, and no longer read the
  RTL's tpe_pkg. With QP_NOT_READY given the code 2 in tpe_pkg, the
  workload, latency, core_reset, ecc and random runs fail on the completion's
  status (design review W9).
- **`scan_out` low in the RTL.** tb/tpe_test_ports_tb.sv checks `scan_out`
  at every clock edge and change through reset, traffic, scan shift and
  capture with random `scan_in`, and memory BIST. Sign-off runs it as an
  extra bench in its coverage and mutants checks, and `make
  check-test-ports` runs it alone (22,725 checks). With `scan_out` driven
  high it fails at its first check, and so do the coverage and mutants
  checks of `make ci` (design review W10).
- **Faults.** signoff/tpe.toml plants both changes from tests/faults in a
  copy of the project; `signoff run --only faults` found each caught (2 of 2).
- **CI.** `make ci` runs sign-off's checks of the sources beside the flow,
  which synthesises on one core meanwhile.
- **Release 1.1 rebuilt in one run.** `make final` from an empty build and
  `make signoff` passed with the database, record and views of release 1.1
  (run record "Release 1.1 rebuilt in one run").

Closed in release 1.1 (each commit gives its reason from a report or run):
- **Timer left armed after an ECC error.** A TIMEOUT on a QP out of RTS, and
  a TIMEOUT that reads a double-bit error, disarm the timer with `gen += 1`,
  so a QP that leaves RTS through an uncorrectable context read gets at most
  one TIMEOUT for the expiry. The ecc run checks this with each of the four
  readers of the damaged word (a receive event, a second POST, a QUERY and
  the TIMEOUT itself) and fails on any later TIMEOUT; with the update unit of
  release 1.0 each pass saw 12 or 13 of them (design review W7). The message
  model holds the rule, and a `make model` variant without it fails.
- **Zero credits.** A POST with nothing outstanding goes out with no credits
  left, and credits stay at zero until an ACK brings the remote's count, so a
  remote that once advertised zero credits no longer stops the QP for good.
  The timeout run's zero-credit case fails on release 1.0's update unit.
- **CI reaches placement.** `make ci` builds the flow through placement and
  runs the floorplan and scan target check, `signoff run --early` and the own
  checks on the placed database. The chain check computes the chains that
  stitching will cut from that database and fails, never skips, when it has
  nothing to check; a second failing case (chains of 600 flops) shows it
  failing.
- **ECO for what swaps cannot fix.** When threshold swaps leave a hold miss
  below 0 ps or a pin over the slew limit, the ECO stage adds delay cells at
  the endpoints below its 9 ps margin and a buffer on each long net with
  loads over the limit, and routes the touched nets again. On release 1.1 it
  took two scan_in hold misses (-9.8 ps at FF) and five slew misses
  (356 ps on scan_en test enables) to +6.9 ps and none.
- **Documents.** The interface states the read-back of undefined register
  bits and counters 12 to 15, INJECT with one bit named twice, what fabric
  reset clears and answers, what stall_cycles counts and the unused INJECT
  lost at core reset; the crossing bound reads 1,000 ps, and the integration
  notes say which test pins are timed in which mode.
- Carried from release 1.0: the clock tree with ICGx4 gate copies, buffered
  test controls, the second repair at global route, the macro pin offsets and
  pin check, the output port buffers, the port registers' slice gates, at
  least 6 ps of hold at every corner, an empty pending list, and the hand-off
  views read back and held by `[[rebuilt]]`.

Open:
- Timing, power and IR drop rest on the SRAM macros' typical-only view and
  are estimates.
- At FF six of the twenty macros lead the mean register by less than the
  35 ps aimed for (23.7 to 43.7 ps at the CTS stage), and at SS bank 6 lo
  leads by 67.0 ps, above the 65 ps aimed for; sign-off's hold at the macro
  inputs passes at every corner.
- The final netlist holds 6,951 hold buffers (11% of its cells), most of
  them on scan inputs, because the chains are stitched by placement before
  the tree exists. Stitching again by clock
  leaf after the tree has not been tried.
- The pin positions within each edge differ from release 1.0, since the
  floorplan places pins from the new netlist; the edges, layers and pin
  counts per edge are unchanged (views/tpe_top_pin_order.txt).
- After repeated TIMEOUTs of one expiry on a QP out of RTS, `gen` cannot be
  predicted from the ports until the next SETUP, and the bench takes it from
  the observed SETUP or QUERY result there. An extra TIMEOUT fails only the
  quiet ecc case, since the specification allows repeats under load. The
  write-buffer depth of 4 was run only outside sign-off.
- The chain check before stitching repeats scan_stitch.tcl's partition in
  its own code, so the two can drift apart.
- Design review W3 (a timeout behind a receive or doorbell event at distance
  5 is not run) and W6 (two surviving mutants, argued equivalent, not
  proved).
- tb/tpe_tb_pkg.sv is copied by hand from the interface's tables; nothing
  compares the two texts.
- The test port bench runs on the RTL alone, and sign-off counts an extra
  bench in coverage and mutants but not at a release. The main bench, which
  the gate simulations run on the stitched netlist, leaves `scan_out`
  unread.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `tpe_top` is the top |
| tb/ | self-checking testbench, its package of the port formats and codes written from the interface, reference model, scoreboard, the test port bench of the RTL, behavioural models of the macros and the clock gates |
| model/ | Rumur models of the transport messages and of the pipeline |
| flow/ | constraints by mode, flow settings and one Tcl script per stage |
| checks/ | the project's own checks: four-state reset, macro read path, Vt mix, scan shift, hand-off views, and the run of the test port bench |
| signoff/ | sign-off configuration, the specification's limits, the pending list |
| views/ | the release's text views: LEF abstract, pin order, Liberty at three corners, test port description |
| doc/ | specification, interface, design review, protocol models, integration notes |
| runs/ | run table, run records and pictures |
| tests/cases/ | inputs written for the project's tests, the bad inputs among them |
| tests/faults/ | the faults that sign-off plants in a copy of the project, each a patch to the RTL |

## Tools

The flow needs the machine's `yosys` (with `read_slang`), `openroad`, `sta`,
`verilator`, `iverilog`, `klayout`, the ASAP7 platform under `$FLOW_HOME`, and
the `signoff` command, which is the project's sign-off: only SIGNOFF PASS is
signed off. `make model` also needs Debian's `rumur`.

## Commands

The test command, which CI runs. It builds the flow through placement and
holds the placed database (3_2_place.odb, the one that scan stitching reads)
to the floorplan and scan targets, with the chains that stitching will cut
from it, and to `signoff run --early`. Sign-off's checks of the sources run
beside the flow. A clean clone of commit 596a5fe passed `.ci/run` with an
empty HOME in 978 s (16.3 minutes) on an otherwise idle machine, and one of
d2cbb5d in 1,080 s beside a `make final` at clock tree and global route. The
commits after 596a5fe change only the README:

    make ci

The release is rebuilt with one command, from a clean checkout with `build/`
an empty link to a folder under /var/cache (about 3 to 3.5 hours on 15
cores, at most 36 GB during detailed routing):

    make signoff

It ends in the full `signoff run --record`. A release then commits the text
views from build/views/ under views/ and the new runs/signoff.csv, and runs
`signoff run signoff/tpe.toml --release` on the same build, which holds the
committed views to the built ones and compares its figures with the record.

| Target | What it does |
|---|---|
| `make ci` | `signoff run --only lock,design,bench,mutants,coverage`; the flow through placement (global placement, legalization and repair), which stops on an unconstrained port, an unmatched constraint, an illegal macro or an unfed supply, and its failing cases; on the placed database, the floorplan and scan target check (before stitching, with the chains that stitching will cut) and its two failing cases, `signoff run --early`, and the own checks and each check's failing case |
| `make signoff` | the whole flow to GDS (through the ECO stage: threshold swaps, and delay cells and buffers with a route of the touched nets when swaps leave a hold or slew miss), the hand-off views and their read-back, the own checks on the final netlist and the full `signoff run --record` |
| `make place report image` | synthesis to the placed database under build/flow, timing per mode, the floorplan picture |
| `make congestion` | a global-route probe of the placed design with congestion maps |
| `make model` | both protocol models and the variants that must fail |
| `make check-test-ports` | the test port bench (tb/tpe_test_ports_tb.sv) on the RTL with Verilator: `scan_out` low at every clock edge through reset, traffic, scan shift and capture, and memory BIST |
| `make views` | GDS, LEF, pin order, Liberty, netlist, SPEF, SDC and test port description for hand-off |
| `make check-views` | reads the hand-off views back: ports of LEF, netlist and Liberty, the Liberty generator lines, the pin order against the LEF, the test port description against the netlist and scan report (`check-views-bad` shows it failing on five bad inputs) |
| `make routed-image` | a picture of the routed GDS, wires on M3 to M7 |
