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

![routed layout](runs/2026-12-21-frozen-rtl-routed.png)

The picture is the routed GDS of commit f26f3f0, wires on M3 to M7: context
banks in four corner clusters, the timer macros at the east edge, and the
logic in the cross of free core between them. runs/layout_place.png shows the
placed design coloured by unit.

## Targets and results

The design is **not signed off**. The frozen RTL has been taken from a clean
synthesis to a routed, filled database and its GDS (`make fill final`, commit
f26f3f0, run record "Frozen RTL routing"), and the full `signoff run` ran on
it in all three modes, before any ECO. Its failures are the rows of
signoff/pending. Later commits change the power grid (c2516b0) and the timer
macros' spacing (c68dbdb) for the two layout faults that this run found, and
have been run only through the power grid stage. Figures come from the
routed build of commit f26f3f0 unless the table says otherwise. Timing rests
on the typical-only SRAM view with a 10% derate, so all of it is an estimate.

| Target (requirements, item 4 and exit criteria) | Limit | Measured | Where |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.111 ns | routed: setup WNS -39.2 ps, 43 endpoints, in func and mbist (cq_ready to the cq_data port register) | `signoff run`, slack |
| Hold, at every corner | 0 | routed: -6.2 ps at FF in func and mbist (67 endpoints); -39.4 ps at SS in shift, fab_rst_n to its synchronizer | `signoff run`, slack |
| Fabric clock and scan shift | 2.5 ns, 10 ns | met in every mode and corner | `signoff run`, slack |
| Port budgets, uncertainty, modes | as the locked limits | pass (sdc, constrained, exceptions) | `signoff run` |
| Port registers near the mean clock arrival | 5% of the period | pass at every corner | `signoff run`, clocks |
| Clock-pin slew at TT | 60 ps | 87.9 ps on 3 of 10,075 pins | `signoff run`, clocks |
| Data slew | 320 ps | 15 pins over at SS (worst 587 ps) | `signoff run`, electrical |
| Events per kcycle | at least 1,000 | 1,000 | bench run workload |
| Response latency | at most 8 cycles | 7 | bench run latency |
| MBIST of all 20 macros | at most 12,000 cycles | 10,505 on RTL and in the gate simulation of the routed netlist | bench run mbist, `signoff run`, gatesim |
| SLVT share | at most 32% | 3.9% of 61,967 cells on the routed netlist | checks/vt_mix.sh |
| Outline | 1.6:1 at 53% | 315.360 x 197.100 um die (62,157 um2), 53.2% at the floorplan | flow/settings.tcl, check_floorplan |
| Pin edges and layers | as specified; signals M1 to M7 | held by check_floorplan | CI |
| Global route | no overflow | 0 before and after repair, 25.3% of capacity | runs/2026-12-21-frozen-rtl-routing.rst |
| Detailed route | no violation | 2 spacing markers (timer macro edge pins) and 4 open nets | `signoff run`, routing |
| LVS | every pin on its net | 4 nets open to bank 4's lo macro | `signoff run`, lvs |
| DRC | no class beyond a stock block's | M6.W.2 (482) and V7.M7.EN.1 (86) at the grid's via stacks | `signoff run`, drc |
| Static IR drop | 3% per rail | 0.70% VDD, 0.52% VSS | `signoff run`, ir |
| Power on the workload | none set | 156.6 mW at TT, 143.2 mW of it the macros' stated figures (estimate) | `signoff run`, power |
| Scan chains | at most 16 of at most 650 | 16 chains, at most 636 flops; all shift on the routed netlist | checks/scan_shift.sh |
| Four-state reset | no unknown control output | 8 outputs known after release, routed netlist | checks/four_state_reset.sh |
| No test logic between macro read data and first flop | none | none on the routed netlist, at most 7 levels | checks/read_path.sh |
| Mutants | 85% of 30, 70% of 20 more | 86.7% and 95% | `signoff run`, mutants |
| Coverage | 90% of lines and branches | 99.6% and 99.2% | `signoff run`, coverage |

## Status

Closed:
- Specification, interface, design review table and protocol models (Rumur,
  `make model`), with the six cases of the second review fixed in the design.
- The full RTL at `WB_DEPTH` 6 and its self-checking bench: all twelve runs
  pass on RTL and on the routed netlist.
- The flow from synthesis to a routed, filled database, DEF, netlist and GDS.
  On it, sign-off's lock, design, bench, coverage, mutants, gatesim, size,
  equiv, rtl, structure, crossings, placement, macros, grid, antenna, power,
  ir, corners, sdc, constrained and exceptions checks pass, and so do our own
  scan shift, four-state reset, read path and Vt checks.

RTL freeze is declared at commit f94725d, after the port register change that
the first routing called for. The frozen outline is a die of 315.360 x
197.100 um (62,157 um2) with a core of 311.040 x 192.780 um (59,962 um2) inside
a 2.16 um margin, which gives a starting utilization of 53.2% for the 31,912
um2 of cells and macros that the frozen RTL synthesizes to. From here on, an RTL change
needs a reason from a report, a review or a failing test, and CI runs coverage.

Open, each a row of signoff/pending:
- Routing: 2 M4 spacing markers at the abutted timer macros' edge pins
  (fixed in the floorplan of commit c68dbdb, not yet routed).
- LVS and parasitics: 4 address nets of bank 4's lo macro are open in the
  GDS; the cause has not been traced yet.
- DRC: the power grid's M5-to-M8 via stacks break M6.W.2 and V7.M7.EN.1
  (fixed in the grid of commit c2516b0, not yet routed).
- Timing: setup -39.2 ps at SS, hold -6.2 ps at FF, and a shift-mode hold
  miss of -39.4 ps on the fabric reset pin, which the flow does not repair
  because it repairs against the functional constraints only. The ECO stage
  has never run.
- Electrical and clocks: 15 data pins over the slew limit, 44 input ports
  with no buffer, and 3 register clock pins at 87.9 ps of slew at TT.
- Clock tree: `core_clk` skew is 191 ps at SS, and the macros lead the mean
  register by 46.5 to 73.2 ps at SS and 23.9 to 41.2 ps at FF instead of about
  50 (R9). No sign-off check fails on these.
- Detailed routing takes 3.5 hours on 10 threads, most of it in the first
  three passes.
- The hand-off views (`make views`) have not been written from this database.
- The fab_clk scan chain's `scan_out` is timed against `core_clk` in the
  functional constraints; sign-off takes it as a listed crossing (scheme
  other) on its reason alone.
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

The test command, which CI runs (13.5 minutes on this machine alone for commit f94725d; 23.8 minutes for commit c68dbdb in a clean clone, at low priority beside a full sign-off run):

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
