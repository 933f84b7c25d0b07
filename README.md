# Holbaek-TPE

Holbaek-TPE is the RDMA transport event pipeline of one 400GbE port. It takes
receive events from the header parser and doorbells from the doorbell engine,
reads each queue pair's context from SRAM, checks PSN and window, updates
credits, ACK coalescing and retry state, and sends ACK, NAK, SEND and
retransmit requests to the packet builder and completions to the host. It
issues one event per cycle at 900 MHz, back-to-back events on one queue pair
included. The block is built flat in ASAP7 from SystemVerilog with our own
Yosys and OpenROAD scripts, one per stage, driven by make: 49,518 cells after
synthesis and 20 SRAM macros.

![routed layout](runs/2026-12-21-third-routing-routed.png)

The picture is the routed GDS of the third routing (flow of commit 675c6a0),
wires on M3 to M7: context banks in four corner clusters, the timer macros at
the east edge, and the logic in the cross of free core between them.
runs/layout_place.png shows the placed design coloured by unit.

## Targets and results

The table gives the last sign-off, the third routing: `signoff run --record` on its routed, filled and ECO'd database (flow, checks and pending list of commit 675c6a0, frozen RTL of f94725d) ended in SIGNOFF PASS, 28 checks passed and 6 not applicable (frozen, antenna, rebuilt, levels, faults, record), in all three modes (run record "Third routing", runs/signoff.csv). The design has changed since (Status, below), and the current commit is not signed off. Timing, power and IR drop rest on the typical-only SRAM view (a 10% derate on its delays and the macros' stated power), so all of them are estimates. At that run one item was pending, the locked cell limit, which the specification now explains and the pending list no longer holds.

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

The figures above are from the third routing, which signed off on the
frozen RTL of f94725d. Work since then answers what a block owner would be
asked before hand-off, and changes the design, so **the current commit is not
signed off**. The validation run of commit 398bc82 took it from synthesis to
a routed, ECO'd database with its views (run record "Validation run"; its
stages were started by hand, so it is not the clean run a sign-off needs).
Its `signoff run` passed 26 checks and failed three: clocks and electrical
(below) and record, which compares with the third routing's figures in
runs/signoff.csv. Timing, power and IR drop rest on the typical-only SRAM view
and are estimates.

| Item | Third routing | Validation run |
|---|---|---|
| Setup at SS | +10.5 ps | +12.0 ps |
| Hold at FF / TT / SS | +3.5 / +7.5 / +5.2 ps | +6.5 / +14.1 / +15.4 ps |
| core_clk skew, latency (sign-off) | 186.9 ps, 545.7 ps | 54.5 ps, 332.0 ps |
| Port register skew | 48.6 of 55.6 ps | 20.7 of 55.6 ps |
| Detailed route | 0 violations, 2 h 2 min, 5 pins patched | 0 violations, 53 min, every pin reached |
| LVS, DRC, IR drop, slack, gate simulation, equivalence | pass | pass |
| Clock-pin slew at TT (clocks) | 55.3 ps, pass | 73.8 ps on 811 pins, **fail** |
| Data slew (electrical) | 0 over, pass | 390 scan_en pins over, worst 860 ps, **fail** |
| MBIST cycles | 10,505 | 11,529 |

The two failures come from the new clock gate copies: each ICGx2 drives up
to 16 registers, and the scan_en branches to the copies' test enables are
long. Both are the next fixes, before the clean `make signoff`.

Closed since the third routing (each commit gives its reason):
- **RTL changes under freeze.** MBIST writes bank 7 alone in a ninth cycle per
  row, so no read is compared from a macro in a cycle that writes it; the
  test takes 11,529 cycles of 12,000. The output queues' FIFO entry gates
  enable on `push` alone, which takes `pb_ready` and `cq_ready` off every clock
  gate enable in the same cycle (the worst setup paths of the third routing).
  Synthesis now gives 49,518 cells (3.2% over the 48,000 estimate).
- **Clock tree.** Clock gates are split into copies placed by their registers,
  the tree pads only early branches to the median register, and the macros
  have a repeated trunk of their own from the clock port. At the CTS stage of
  the validation run core_clk skew is 69.5 ps and mean insertion 376.0 ps at SS
  (188.5 and 602.6 before). Run record "Clock tree redesign" has all
  thirteen attempts.
- **Bank 4 lo pins.** The router left out the piece of a straight M4 run to a
  lo macro pin where the net also reached the facing hi macro's pin on the same
  track. Each hi macro now sits one M4 track off its lo twin. The pin check
  after detailed routing and after the ECO now stops the flow on any pin that
  its net's routes miss, and draws no wire. On the validation run it found
  none of 216,420 pins missed.
- **Output port buffers** keep the port's net and move the driver to a new
  one, and the final stage no longer renames nets.
- **Hold margin.** The ECO works hold to 9 ps so that sign-off keeps 6 ps at
  every corner for the top's flat timing.
- **Pending list** emptied: the locked 96,000 cells are twice the estimate by
  design, as the specification now says.
- **Hand-off views.** A pin order file and a test port description are built
  from the final database, and `make check-views` reads them back against the
  LEF, netlist and scan report (24 items, four failing cases). `make signoff`
  builds and reads back the views before the own checks and sign-off.
- **Verification.** The bench's SRAM models give unknown read data after a
  write cycle, in plain Verilog. The hazards run drops a timeout 1 to 5 cycles
  behind a SETUP, and replaces one write-buffer entry while another of its bank
  drains. The timeout run checks 16,380 retry exhaustions through COUNTER 9.
  Both pipeline-model layouts pass, the one-bank layout reaching the
  replace-with-drain case. Mutants are at 96.7% and 95%, coverage at 99.6% of
  lines and 99.2% of branches (`make ci` of commit 704079b).

Open:
- Clock-pin slew of the gate copies (a larger gate or fewer registers per
  copy) and the slew of the scan_en branches (a fanout limit at repair), both
  failing sign-off on the validation run.
- The clean `make signoff` and release 1.0 (hand-off views committed and held
  by `[[rebuilt]]`, the integration notes brought to that database, `signoff
  run --release --record`).
- Macro clock leads: 44.7 to 66.8 ps at SS and 23.1 to 47.4 ps at FF at the
  validation run's CTS stage, against the 35 to 65 ps aimed for. Delay cells
  set each lead and scale differently between corners from the register tree.
- The hold repair adds about 6,600 buffers between the CTS stage and global
  route, nearly all on scan inputs (60,934 cells after global route).
  Re-stitching the chains by clock leaf after the tree is the fix to try.
- Weaknesses W3 (a timeout behind a receive or doorbell event at distance 5
  is not run), W6 (two surviving mutants, argued equivalent) and W7 and W8
  (found by reading, no run) in the design review.

RTL freeze stands at commit f94725d with the two changes above. From here on,
an RTL change needs a reason from a report, a review or a failing test, and CI
runs coverage.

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

The test command, which CI runs (in a clean clone of commit a1f4dce: 11.2 minutes on an otherwise idle machine):

    make ci

| Target | What it does |
|---|---|
| `make ci` | `signoff run --only lock,design,bench,mutants,coverage`; the flow through the power grid, which stops on an unconstrained port, an unmatched constraint, an illegal macro or an unfed supply; the floorplan and scan target check and its failing case; `signoff run --early` on the power-grid database; the own checks on it and each check's failing case |
| `make place report image` | synthesis to the placed database under build/flow, timing per mode, the picture |
| `make congestion` | a global-route probe of the placed design with congestion maps |
| `make model` | both protocol models and the variants that must fail |
| `make signoff` | the whole flow to GDS (through the threshold-swap ECO stage; `ECO=0` skips it), the hand-off views and their read-back, the own checks on the final netlist and the full `signoff run --record` |
| `make check-views` | reads the hand-off views back: ports of LEF, netlist and Liberty, the pin order against the LEF, the test port description against the netlist and scan report (`check-views-bad` shows it failing on four bad inputs) |
| `make views` | GDS, LEF, pin order, Liberty, netlist, SPEF, SDC and test port description for hand-off |
| `make routed-image` | a picture of the routed GDS, wires on M3 to M7 |

`build/` is meant to be a link to a folder under /var/cache, made by hand.
