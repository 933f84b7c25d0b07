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

![routed layout](runs/2026-12-21-second-routing-routed.png)

The picture is the routed GDS of the flow of commit 45545d2 (the filled
database of the second routing), wires on M3 to M7: context banks in four
corner clusters, the timer macros at the east edge, and the logic in the
cross of free core between them. runs/layout_place.png shows the placed
design coloured by unit.

## Targets and results

The design is **not signed off**. The frozen RTL has been taken through the
flow of commit 45545d2 from the floorplan to a routed, filled database and its
GDS (run record "Second routing"), and the full `signoff run --record` ran on
it in all three modes. Its failures are the rows of signoff/pending: slack,
electrical and size_limit. Figures come from that run unless the table says
otherwise. Timing rests on the typical-only SRAM view with a 10% derate, so
all of it is an estimate. The ECO stage is off (`ECO=0` by default): its
threshold swaps left 130 nets without their routes, and the database signed
off here is the filled one.

| Target (requirements, item 4 and exit criteria) | Limit | Measured | Where |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.111 ns | setup WNS -43.2 ps, 46 endpoints, TNS -624 ps, in func and mbist; the worst is the scan_in[15] crossing into the fab_clk chain, which the constraints budget against core_clk | `signoff run`, slack |
| Hold, at every corner | 0 | -14.8 ps at FF (40 endpoints), -3.5 ps at TT, -1.8 ps at SS, all rx_data into receive-buffer entries; the shift-mode reset hold is met | `signoff run`, slack |
| Fabric clock and scan shift | 2.5 ns, 10 ns | fab_clk met; shift setup misses by 43.2 ps on the same scan_in[15] bound | `signoff run`, slack |
| Port budgets, uncertainty, modes | as the locked limits | pass (sdc, constrained, exceptions) | `signoff run` |
| Port registers near the mean clock arrival | 5% of the period | pass at every corner (46.0 ps of 55.6 for core_clk at SS) | `signoff run`, clocks |
| Clock-pin slew at TT | 60 ps | pass, worst 56.7 ps | `signoff run`, clocks |
| Data slew | 320 ps | 23 pins over at SS (worst 415.7 ps, output port drivers of pb_data) | `signoff run`, electrical |
| A buffer at every port | every port | all inputs; one output, ahb_hreadyout, leaves from logic | `signoff run`, electrical |
| Events per kcycle | at least 1,000 | 1,000 | bench run workload |
| Response latency | at most 8 cycles | 7 | bench run latency |
| MBIST of all 20 macros | at most 12,000 cycles | 10,505 on RTL and in the gate simulation of the routed netlist | bench run mbist, `signoff run`, gatesim |
| SLVT share | at most 32% | 4.9% of 63,563 cells on the routed netlist | checks/vt_mix.sh |
| Outline | 1.6:1 at 53% | 315.360 x 197.100 um die (62,157 um2), 53.2% at the floorplan | flow/settings.tcl, check_floorplan |
| Pin edges and layers | as specified; signals M1 to M7 | held by check_floorplan | CI |
| Global route | no overflow | 0 before and after repair, 24.5% of capacity | runs/2026-12-21-second-routing.rst |
| Detailed route | no violation | 0 after 7 passes (2 h 17 min on 13 threads); 5 macro pins joined by the flow's pin check | `signoff run`, routing |
| LVS | every pin on its net | pass | `signoff run`, lvs |
| DRC | no class beyond a stock block's | pass | `signoff run`, drc |
| Static IR drop | 3% per rail | 1.31% VDD, 0.83% VSS (estimate) | `signoff run`, ir |
| Power on the workload | none set | 156.8 mW at TT, 143.2 mW of it the macros' stated figures (estimate) | `signoff run`, power |
| Scan chains | at most 16 of at most 650 | 16 chains, at most 636 flops; all shift on the routed netlist | checks/scan_shift.sh |
| Four-state reset | no unknown control output | 8 outputs known after release, routed netlist | checks/four_state_reset.sh |
| No test logic between macro read data and first flop | none | none on the routed netlist, at most 6 levels | checks/read_path.sh |
| Mutants | 85% of 30, 70% of 20 more | 86.7% and 95% | `signoff run`, mutants |
| Coverage | 90% of lines and branches | 99.6% and 99.2% | `signoff run`, coverage |

## Status

Closed:
- Specification, interface, design review table and protocol models (Rumur,
  `make model`), with the six cases of the second review fixed in the design.
- The full RTL at `WB_DEPTH` 6 and its self-checking bench: all twelve runs
  pass on RTL and on the routed netlist.
- The flow from synthesis to a routed, filled database, DEF, netlist and GDS,
  with scan stitching, both clock trees, a hold stage in the shift
  constraints, the macro pin check after detailed routing, fill and the final
  stage. On the second routing, sign-off's lock, design, bench, coverage,
  mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros,
  grid, routing, lvs, drc, parasitics, clocks, power, ir, corners, sdc,
  constrained, exceptions and goals checks pass (SIGNOFF OPEN, 26 passed), and so do our own scan shift, four-state reset, read path and
  Vt checks.

RTL freeze is declared at commit f94725d, after the port register change that
the first routing called for. The frozen outline is a die of 315.360 x
197.100 um (62,157 um2) with a core of 311.040 x 192.780 um (59,962 um2) inside
a 2.16 um margin, which gives a starting utilization of 53.2% for the 31,912
um2 of cells and macros that the frozen RTL synthesizes to. From here on, an RTL change
needs a reason from a report, a review or a failing test, and CI runs coverage.

Open, each a row of signoff/pending:
- Timing: setup -43.2 ps at SS. The worst path is a constraint fault, not a
  design one: the constraints give every scan port its budget against
  core_clk's mean register, so scan_in[15], which starts the fab_clk chain, is
  a core-to-fab crossing under its 1000 ps bound in every mode and arrives at
  1002 ps before any wire. The fix is a fab_clk budget for scan_in[15] and
  scan_out[15]; it changes the constraints and so reruns the flow from the
  floorplan. Then a pb_data port register, receive-buffer entries and
  pb_queue gate enables, within 27 ps. Hold misses by up to 14.8 ps at FF on
  rx_data into the receive-buffer entries.
- Electrical: 23 pins over the slew limit after routing (the pb_data output
  drivers are the worst), and the ahb_hreadyout output leaves from logic
  without a buffer.
- The ECO stage: its threshold swaps, made with the global router's
  incremental mode open, left the nets of the swapped cells without routes
  (130 nets open in LVS). It now stops on that, and is off by default.
  Buffers and larger cells need the detailed router on a routed database,
  which stopped there (DRT-1231).
- Clock tree: core_clk skew 188.5 ps at SS in the flow's own report; the
  branch of timer macro 0's read gate sets the padding target 60 ps after the
  next branch, so the mean insertion delay is 602 ps; the macros lead the
  mean register by 39.9 to 77.7 ps at SS instead of about 50 (R9).
- The router drops the M4 stub of some address pins on bank 4's lo macro
  (4 on the first routing, 5 on the second); the flow's pin check joins them,
  but the cause has not been traced.
- The hand-off views: `make views` wrote GDS, LEF, netlist, Liberty and SPEF
  at the three corners and each mode's SDC from this database, each Liberty
  in a session of its own; no tool has read them back yet.
- The cell count is 49,592, 3.3% over the planned 48,000, while the locked
  limit plans 96,000 (size_limit in signoff/pending). `WB_DEPTH` stays at 6,
  the value nearest 48,000 at the first synthesis.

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

The test command, which CI runs (13.5 minutes on this machine alone for commit f94725d; in clean clones, 15.2 minutes for commit 0efb0d7 alone, 15.7 minutes for commit 04daf5a beside a global route and 28.9 minutes for commit bf66fea at low priority beside a full sign-off run and the hand-off views):

    make ci

| Target | What it does |
|---|---|
| `make ci` | `signoff run --only lock,design,bench,mutants,coverage`; the flow through the power grid, which stops on an unconstrained port, an unmatched constraint, an illegal macro or an unfed supply; the floorplan and scan target check and its failing case; `signoff run --early` on the power-grid database; the own checks on it and each check's failing case |
| `make place report image` | synthesis to the placed database under build/flow, timing per mode, the picture |
| `make congestion` | a global-route probe of the placed design with congestion maps |
| `make model` | both protocol models and the variants that must fail |
| `make signoff` | the whole flow to GDS (through the threshold-swap ECO stage; `ECO=0` skips it), the own checks on the final netlist and the full `signoff run` |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC for hand-off |
| `make routed-image` | a picture of the routed GDS, wires on M3 to M7 |

`build/` is meant to be a link to a folder under /var/cache, made by hand.
