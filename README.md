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

![routed layout](runs/2026-12-21-third-routing-routed.png)

The picture is the routed GDS of the third routing (flow of commit 675c6a0),
wires on M3 to M7: context banks in four corner clusters, the timer macros at
the east edge, and the logic in the cross of free core between them.
runs/layout_place.png shows the placed design coloured by unit.

## Targets and results

The design is **signed off**: `signoff run --record` on the routed, filled and ECO'd database of the third routing (flow, checks and pending list of commit 675c6a0; frozen RTL of f94725d; later commits change only documents and run records) ended in SIGNOFF PASS, 28 checks passed and 6 not applicable (frozen, antenna, rebuilt, levels, faults, record), in all three modes (run record "Third routing", runs/signoff.csv). Figures come from that run unless the table says otherwise. Timing, power and IR drop rest on the typical-only SRAM view (a 10% derate on its delays and the macros' stated power), so all of them are estimates. One item stays pending: the locked cell limit (size_limit, below).

| Target (requirements, item 4 and exit criteria) | Limit | Measured | Where |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.111 ns | met in func and mbist: worst +10.5 ps at SS, +101.8 ps at TT, +154.2 ps at FF | `signoff run`, slack |
| Hold, at every corner | 0 | met: worst +3.5 ps at FF, +7.5 ps at TT, +5.2 ps at SS, in every mode | `signoff run`, slack |
| Fabric clock and scan shift | 2.5 ns, 10 ns | met; shift setup +707 ps at SS | `signoff run`, slack |
| Port budgets, uncertainty, modes | as the locked limits | pass (sdc, constrained, exceptions) | `signoff run` |
| Port registers near the mean clock arrival | 5% of the period | pass at every corner (48.6 ps of 55.6 for core_clk at SS) | `signoff run`, clocks |
| Clock-pin slew at TT | 60 ps | pass, worst 55.3 ps | `signoff run`, clocks |
| Data slew, capacitance | 320 ps, Liberty | pass, no pin over at any corner | `signoff run`, electrical |
| A buffer at every port | every port | pass (every input; ahb_hreadyout, the one output that left from logic) | `signoff run`, electrical |
| Events per kcycle | at least 1,000 | 1,000 | bench run workload |
| Response latency | at most 8 cycles | 7 | bench run latency |
| MBIST of all 20 macros | at most 12,000 cycles | 10,505 on RTL and in the gate simulation of the routed netlist | bench run mbist, `signoff run`, gatesim |
| SLVT share | at most 32% | 4.3% of 63,720 cells on the routed netlist | checks/vt_mix.sh |
| Outline | 1.6:1 at 53% | 315.360 x 197.100 um die (62,157 um2), 53.2% at the floorplan, 58% in the final database | flow/settings.tcl, check_floorplan, final stage |
| Pin edges and layers | as specified; signals M1 to M7 | held by check_floorplan | CI |
| Global route | no overflow | 0 before and after repair, 24.5% of capacity | runs/2026-12-21-third-routing.rst |
| Detailed route | no violation | 0 after 7 passes (2 h 2 min on 13 threads); 5 macro pins joined by the flow's pin check | `signoff run`, routing |
| LVS | every pin on its net | pass | `signoff run`, lvs |
| DRC | no class beyond a stock block's | pass, 0 judged markers (128 of 640 windows) | `signoff run`, drc |
| Static IR drop | 3% per rail | 1.31% VDD, 0.83% VSS (estimate) | `signoff run`, ir |
| Power on the workload | none set | 156.8 mW at TT, 143.2 mW of it the macros' stated figures (estimate) | `signoff run`, power |
| Scan chains | at most 16 of at most 650 | 16 chains, at most 636 flops (chain 15 the 536 fab_clk flops); all shift on the routed netlist | checks/scan_shift.sh |
| Four-state reset | no unknown control output | 8 outputs known after release, routed netlist | checks/four_state_reset.sh |
| No test logic between macro read data and first flop | none | none on the routed netlist, at most 6 levels | checks/read_path.sh |
| Hand-off views read back | every view | 21 of 21 items on the views of this database | checks/views_check.sh |
| Mutants | 85% of 30, 70% of 20 more | 86.7% and 95% | `signoff run`, mutants |
| Coverage | 90% of lines and branches | 99.6% and 99.2% | `signoff run`, coverage |

## Status

Closed:
- Specification, interface, design review table and protocol models (Rumur,
  `make model`), with the six cases of the second review fixed in the design.
- The full RTL at `WB_DEPTH` 6 and its self-checking bench: all twelve runs
  pass on RTL and on the routed netlist.
- The flow from synthesis to a routed, filled database, the ECO stage, the
  final database, DEF, netlist and GDS, and the hand-off views, with scan
  stitching, both clock trees, a hold stage in the shift constraints, delay
  cells at hold endpoints, the macro pin check after detailed routing and
  fill. On the third routing every sign-off check passes (SIGNOFF PASS, 28 passed): core_clk skew 186.9 ps and mean latency 545.7 ps at SS, 877,534 um of wire, LVS and DRC clean. Our own scan shift, four-state reset, read path,
  Vt and view read-back checks pass on it.
- The ECO stage: threshold swaps on the routed database, for slew, setup and
  hold, that keep every cell in place and every route. On the third routing
  it took setup at SS from -11.4 to +10.2 ps and the worst hold from -24.4 to
  +4.9 ps (its own timing, which reads as sign-off does).

RTL freeze is declared at commit f94725d, after the port register change that
the first routing called for. The frozen outline is a die of 315.360 x
197.100 um (62,157 um2) with a core of 311.040 x 192.780 um (59,962 um2) inside
a 2.16 um margin, which gives a starting utilization of 53.2% for the 31,912
um2 of cells and macros that the frozen RTL synthesizes to. From here on, an RTL change
needs a reason from a report, a review or a failing test, and CI runs coverage.

Open:
- size_limit, the one row of signoff/pending: the locked limit plans 96,000
  cells where the requirements plan about 48,000. The design has 49,592 cells
  after synthesis, 3.3% over 48,000, and sign-off's size check passes against
  the locked ceiling. `WB_DEPTH` stays at 6, the value nearest 48,000 at the
  first synthesis.
- Margins are thin: setup +10.5 ps at SS and hold +3.5 ps at FF, and every
  figure rests on the typical-only SRAM view. The tightest setup paths run
  from pb_ready (555 ps of budget) over long wires to the pb_queue gate
  enables and pb_data port registers, and the ECO met them with SLVT cells
  and five faster clock gates.
- Delay cells in the ECO stage are off (`ECO_DELAY_CELLS=1` turns them on):
  the detailed route after them works through the whole design, about as
  long as a full route. On this database none were needed.
- Output buffers from placement move the port onto a new net and leave the
  old one with the port's name; the final stage renames it
  (ahb_hreadyout_driven). The buffer should take the driver onto a new net
  instead, which reruns the flow from placement.
- Clock tree: core_clk skew 188.5 ps at SS in the flow's own report; the
  branch of timer macro 0's read gate sets the padding target 60 ps after the
  next branch, so the mean insertion delay is 602 ps; most branches end 20 to
  30 ps early at SS and as much late at FF; the macros lead the mean register
  by 39.9 to 77.7 ps at SS instead of about 50 (R9).
- The router drops the M4 stub of five address pins on bank 4's lo macro on
  every routing so far; the flow's pin check joins them, but the cause has
  not been traced.
- The stages before the ECO read the SDC before any parasitics, so the port
  budgets' reference register is picked on unloaded wires. In the ECO that
  made its timing 10 ps optimistic against sign-off, and it now reads the SDC
  last. A trial that read the SDC again at global route did worse there.

Known weaknesses are listed in the design review and in the run records.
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
| checks/ | the project's own checks: four-state reset, macro read path, Vt mix, scan shift, hand-off views |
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

The test command, which CI runs (in clean clones: 10.9 minutes for commit 675c6a0 alone, 13.5 minutes for commit 6fb7e09 at low priority beside detailed routing):

    make ci

| Target | What it does |
|---|---|
| `make ci` | `signoff run --only lock,design,bench,mutants,coverage`; the flow through the power grid, which stops on an unconstrained port, an unmatched constraint, an illegal macro or an unfed supply; the floorplan and scan target check and its failing case; `signoff run --early` on the power-grid database; the own checks on it and each check's failing case |
| `make place report image` | synthesis to the placed database under build/flow, timing per mode, the picture |
| `make congestion` | a global-route probe of the placed design with congestion maps |
| `make model` | both protocol models and the variants that must fail |
| `make signoff` | the whole flow to GDS (through the threshold-swap ECO stage; `ECO=0` skips it), the own checks on the final netlist and the full `signoff run` |
| `make check-views` | reads the hand-off views back and compares their ports (`check-views-bad` shows it failing on a LEF without pb_valid) |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC for hand-off |
| `make routed-image` | a picture of the routed GDS, wires on M3 to M7 |

`build/` is meant to be a link to a folder under /var/cache, made by hand.
