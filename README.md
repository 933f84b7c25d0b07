# Holbaek-TPE

Holbaek-TPE is the RDMA transport event pipeline of one 400GbE port. It takes
receive events from the header parser and doorbells from the doorbell engine,
reads each queue pair's context from SRAM, checks PSN and window, updates
credits, ACK coalescing and retry state, and sends ACK, NAK, SEND and
retransmit requests to the packet builder and completions to the host. It
issues one event per cycle at 900 MHz, back-to-back events on one queue pair
included. The block is built flat in ASAP7 from SystemVerilog with our own
Yosys and OpenROAD scripts, one per stage, driven by make: 49,592 cells after
synthesis and 20 SRAM macros.

![placed layout](runs/layout_place.png)

The picture is the placed design: context banks in four corner clusters, the
timer macros at the east edge, and the logic in the cross of free core between
them, coloured by unit.

## Targets and results

The design is **not signed off**. The frozen RTL has been taken from a clean
synthesis through the clock tree, global routing with no overflow and the
detailed router's passes (commit f26f3f0, run record "Frozen RTL routing"),
and the checks that read only the netlist and the placement pass on its
globally routed database. The final database, GDS and the full `signoff run`
are still open. Flow figures come from that build of commit f26f3f0 unless
the table says otherwise. Commit c2516b0, the current power grid, has been
run only through the power grid stage and the deck's windows named in that
record. Every timing figure rests on the typical-only SRAM view and on
estimated or globally routed wires, so all of them are estimates.

| Target (requirements, item 4 and exit criteria) | Limit | Measured | Where |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.111 ns | setup WNS -24.9 ps, TNS -192.9 ps at global route after repair (func); -2.9 ps after the clock tree's repair | runs/2026-12-21-frozen-rtl-routing.rst |
| Fabric clock | 2.5 ns | WNS +385.6 ps at global route | same run |
| Scan shift | 10 ns | WNS +786.9 ps at placement (commit 8d949a6) | runs/2026-12-20-port-registers.rst |
| Hold, also at FF | 0 | -1.6 ps at global route after repair (a timer row register); +5.9 ps at FF after the clock tree's repair | runs/2026-12-21-frozen-rtl-routing.rst |
| Port budgets, uncertainty, modes | as the locked limits | constraints pass `signoff run --early` in all three modes | CI |
| Port registers near the mean clock arrival | 5% of the period | data ports' registers within -27.2 to +19.6 ps (SS) and -15.1 to +10.3 ps (FF) of the mean after the clock tree | runs/2026-12-21-frozen-rtl-routing.rst |
| Events per kcycle | at least 1,000 | 1,000 | bench run workload, `signoff --only bench` |
| Response latency | at most 8 cycles | 7 | bench run latency |
| MBIST of all 20 macros | at most 12,000 cycles | 10,505 on RTL, and 10,505 in the gate simulation of the globally routed netlist from all four starts | bench run mbist, `signoff --only gatesim` |
| SLVT share | at most 32% | 3.9% of 61,967 cells on the globally routed netlist | checks/vt_mix.sh |
| Outline | 1.6:1 at 53% | 315.360 x 197.100 um die (62,157 um2), 53.2% at the floorplan | flow/settings.tcl, check_floorplan |
| Pin edges and layers | as specified; signals M1 to M7 | held by check_floorplan | CI |
| Global route | no overflow | 0 overflow before and after repair, 25.3% of capacity | runs/2026-12-21-frozen-rtl-routing.rst |
| Detailed route | no violation | 35 after the sixth pass, still running | runs/2026-12-21-frozen-rtl-routing.rst |
| DRC | no class beyond a stock block's | M6.W.2 and V7.M7.EN.1 on the power grid's via stacks (globally routed database); neither with the grid of commit c2516b0 | runs/2026-12-21-frozen-rtl-routing.rst |
| Static IR drop | 3% per rail | not analysed yet | open |
| Scan chains | at most 16 of at most 650 | 16 chains, at most 636 flops, 10,067 in all; all shift on the globally routed netlist | checks/scan_shift.sh |
| No test logic between macro read data and first flop | none | none on the globally routed netlist, at most 7 levels | checks/read_path.sh |
| Mutants | 85% of 30, 70% of 20 more | 86.7% and 95% | `signoff --only mutants`, CI |

## Status

Closed:
- Specification, interface, design review table and protocol models (Rumur,
  `make model`), with the six cases of the second review fixed in the design.
- The full RTL at `WB_DEPTH` 6 and its self-checking bench: all twelve runs
  pass, and sign-off's lock, design, bench, coverage and mutant checks pass.
- Constraints by mode, and the flow from synthesis through scan stitching, the
  clock trees and global routing, which ends with no overflow. Macro pins sit
  on the routing tracks, which check_floorplan holds.
- On the globally routed database of the frozen RTL, filled and written out
  as a final netlist: sign-off's gatesim, equiv, rtl, structure, crossings,
  placement, macros and grid checks pass, and so do the scan shift, four-state
  reset, read path and Vt checks of our own.

RTL freeze is declared at commit f94725d, after the port register change that
the first routing called for. The frozen outline is a die of 315.360 x
197.100 um (62,157 um2) with a core of 311.040 x 192.780 um (59,962 um2) inside
a 2.16 um margin, which gives a starting utilization of 53.2% for the 31,912
um2 of cells and macros that the frozen RTL synthesizes to. From here on, an RTL change
needs a reason from a report, a review or a failing test, and CI runs coverage.

Open, in signoff/pending where sign-off judges them:
- Detailed routing converges slowly: with 65% of M2 and half of M3 held back
  at global route its first pass took 40 minutes and left 22,449 violations,
  and the sixth pass started with 35 after 2 h 50 min.
- The power grid breaks M6.W.2 and V7.M7.EN.1 at its M5-to-M8 via stacks.
  Commit c2516b0 narrows the M8 straps, which clears both in the deck's
  windows, but the flow has not been run again from the power grid.
- Timing at global route misses by 24.9 ps (setup, bank write data) and 1.6
  ps (hold); the ECO stage has not run yet.
- Clock tree: `core_clk` skew is 191 ps at SS, and the macros lead the mean
  register by 46.5 to 73.2 ps at SS and 23.9 to 41.2 ps at FF instead of about
  50 (R9).
- The final database, GDS, the hand-off views, the ECO stage's first run and
  the full `signoff run` in every mode; static IR drop; the own checks on the
  routed netlist.
- The fab_clk scan chain's `scan_out` is timed against `core_clk` in the
  functional constraints; sign-off takes it as a listed crossing (scheme
  other) on its reason alone.
- The cell count is 49,592, 3.3% over the planned 48,000: duplicated selects,
  registered write-buffer decisions and the kept pair mux came with the timing
  and congestion fixes. `WB_DEPTH` stays at 6, the value nearest 48,000 at the
  first synthesis.

Known weaknesses are listed in doc/design_review.rst and in the run records.
The write-buffer replace lets another entry of the bank drain in the same cycle,
which the pipeline model does not allow. Bank 7's BIST write relies on the
macro returning the old word in a read-write cycle. No run drops a timeout
event at distance 5 behind a normal one (receive and doorbell events are
dropped at distances 1 to 5). Of the 30 mutants that sign-off draws over all
modules, 4 survive: bit 14 of counter 9 (it needs 16,384 retry exhaustions,
about 10 s more simulation, so no run reaches it) and three that we argue are
equivalent (a bank 6 read that also writes the row it reads, timer macro 2's
entry 1 clock gate on the inverted clock, and the BIST bank counter during the
first write element). Of the 20 control mutants, one survives, BIST reads of
the timer macros outside their read elements, also argued equivalent.
These arguments are
reasoned from the design's invariants and are not proved by a tool. The
fakeram_256x128 bench model declares a `string`, so plain Yosys
`read_verilog` cannot read it (Icarus, Verilator and sign-off's gate
simulation can). The mbist run's bit upset finds bank 7 by its instance
name; in the gate simulation of the globally routed netlist it raised
`mbist_fail` at cycle 10,503 from all four starts.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `tpe_top` is the top |
| tb/ | self-checking testbench, reference model, scoreboard, behavioural models of the macros and the clock gate |
| model/ | Rumur models of the transport messages and of the pipeline |
| flow/ | constraints by mode, flow settings and one Tcl script per stage |
| checks/ | the project's own checks: four-state reset, macro read path, Vt mix, scan shift |
| signoff/ | sign-off configuration, the specification's limits, the pending list |
| doc/ | specification, interface, design review, protocol models, integration notes |
| runs/ | run table, run records and pictures |
| tests/cases/ | inputs written for the project's tests, the bad inputs among them |

## Tools

The flow needs the machine's `yosys` (with `read_slang`), `openroad`, `sta`,
`verilator`, `iverilog`, `klayout`, the ASAP7 platform under `$FLOW_HOME`, and
the `signoff` command, which is the project's sign-off: only SIGNOFF PASS is
signed off. `make model` also needs Debian's `rumur`.

## Commands

The test command, which CI runs (13.5 minutes on this machine alone for commit f94725d; 16.0 minutes for commit c2516b0 in a clean clone, beside a 10-thread routing run):

    make ci

| Target | What it does |
|---|---|
| `make ci` | `signoff run --only lock,design,bench,mutants,coverage`; the flow through the power grid, which stops on an unconstrained port, an unmatched constraint, an illegal macro or an unfed supply; the floorplan and scan target check and its failing case; `signoff run --early` on the power-grid database; the own checks on it and each check's failing case |
| `make place report image` | synthesis to the placed database under build/flow, timing per mode, the picture |
| `make congestion` | a global-route probe of the placed design with congestion maps |
| `make model` | both protocol models and the variants that must fail |
| `make signoff` | the whole flow to GDS, the own checks on the final netlist and the full `signoff run` |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC for hand-off |
| `make routed-image` | a picture of the routed GDS, wires on M3 to M7 |

`build/` is meant to be a link to a folder under /var/cache, made by hand.
