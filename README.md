# Holbaek-TPE

Holbaek-TPE is the RDMA transport event pipeline of one 400GbE port. It takes
receive events from the header parser and doorbells from the doorbell engine,
reads each queue pair's context from SRAM, checks PSN and window, updates
credits, ACK coalescing and retry state, and sends ACK, NAK, SEND and
retransmit requests to the packet builder and completions to the host. It
issues one event per cycle at 900 MHz, back-to-back events on one queue pair
included. The block is built flat in ASAP7 from SystemVerilog with our own
Yosys and OpenROAD scripts, one per stage, driven by make: 49,518 cells after
synthesis, 61,374 in the final database, and 20 SRAM macros.

**Release 1.0 is signed off.** One `make signoff` from a clean checkout of
commit 9cc236d, with an empty build folder, built the database, its hand-off
views and their read-back, passed the own checks, and ended in SIGNOFF PASS.
`signoff run signoff/tpe.toml --release` on that database, with its text
views committed under views/ and the run's record in runs/signoff.csv,
ended in SIGNOFF PASS: 30 checks passed (rebuilt and record among them), and frozen, antenna, levels and faults were not applicable (run record "Release 1.0").

![placed floorplan](runs/2026-12-22-release-1.0-placed.png)

The floorplan of release 1.0 after placement, cells coloured by unit, drawn
by `make image` from the release run's placed database. The sixteen
context-bank macros stand in four corner clusters, with the two banks of each
local read mux in one column above and below the middle band, and the four
timer macros at the east edge. The logic fills the cross of free core between
them, and the 15 um channels between the macro columns carry the banks' read
and write buses. The routed picture is runs/2026-12-22-release-1.0-routed.png.

## Targets and results

Every figure comes from the release run unless the last column says otherwise.
Timing, power and IR drop rest on the typical-only SRAM view (a 10% derate on
its delays and the macros' stated power), so they are estimates.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV | 1.111 ns | met in func and mbist: worst +8.3 ps at SS, +107.5 ps at TT, +157.1 ps at FF (estimate) | release run, `signoff run` slack |
| Hold at every corner, every mode | 0 (6 ps kept for the top) | met: worst +10.2 ps at FF, +16.2 ps at TT, +24.1 ps at SS (estimate) | release run, slack |
| Fabric clock and scan shift | 2.5 ns, 10 ns | met; shift setup +691.5 ps at SS | release run, slack |
| Port budgets, uncertainty, modes | as the locked limits | pass (sdc, constrained, exceptions) | release run |
| Port registers near the mean clock arrival | 5% of the period | 44.4 ps of 55.6 ps for core_clk at SS | release run, clocks |
| Clock-pin slew at TT | 60 ps | worst 41.6 ps, no pin over | release run, clocks |
| Data slew, capacitance | 320 ps, Liberty | no pin over at any corner, worst 301 ps at SS | release run, electrical |
| A buffer at every port | every port | pass | release run, electrical |
| Events per kcycle | at least 1,000 | 1,000 | release run, bench (workload) |
| Response latency | at most 8 cycles | 7 | release run, bench (latency) |
| MBIST of all 20 macros | at most 12,000 cycles | 11,529 on RTL and in the gate simulation of the routed netlist | release run, bench and gatesim |
| SLVT share | at most 32% | 4.9% SLVT of 61,374 cells in the final netlist | `make signoff`, checks/vt_mix.sh |
| Outline | 1.6:1 at 53% | 315.360 x 197.100 um (62,157 um2, the locked goal), 53.2% at the floorplan, 57.9% in the final database | release run, goals |
| Pin edges and layers | as specified; signals on M1 to M7 | held by check_floorplan and by the LEF read-back | CI, check-views |
| Global route | no overflow | 0 after both repairs | run record "Release 1.0" |
| Detailed route | no violation | 0 after 7 passes (65 min on 13 threads); every macro pin reached | release run, routing; times in the run record |
| LVS | every pin on its net | pass | release run, lvs |
| DRC | no class beyond a stock block's | pass | release run, drc |
| Static IR drop | 3% per rail | 1.31% VDD, 0.83% VSS (estimate) | release run, ir |
| Power on the workload | none set | 156.8 mW at TT, 143.2 mW of it the macros' stated figures (estimate) | release run, power |
| Scan chains | at most 16 of at most 650 | 16 chains, at most 636 flops (chain 15 the 536 fab_clk flops); all shift on the routed netlist | `make signoff`, checks/scan_shift.sh |
| Four-state reset | no unknown control output | 8 outputs known after release | `make signoff`, checks/four_state_reset.sh |
| No test logic between macro read data and first flop | none | none, at most 6 levels | `make signoff`, checks/read_path.sh |
| Hand-off views read back | every view | 24 of 24 items | `make signoff`, checks/views_check.sh |
| Mutants | 85% of 30, 70% of 20 more | 96.7% and 95% | release run, mutants |
| Coverage | 90% of lines and branches | 100% of lines and 99.5% of branches | release run, coverage |

## Status

Closed in release 1.0 (each commit gives its reason from a report or review):
- **One clean run.** `make signoff` from a clean clone of 9cc236d, with an
  empty build folder and no step by hand, built the database, the views and
  their read-back, passed the own checks and ended in SIGNOFF PASS
  (run record "Release 1.0"). The third routing's database had needed its
  route databases dated by hand.
- **Clock tree.** Clock gates are split into ICGx4 copies placed by their
  registers, only early branches are padded to the median register, and the
  macros have a repeated trunk of their own. At the CTS stage core_clk skew
  is 69.1 ps and mean insertion 369.8 ps at SS (188.5 and 602.6 ps on the
  third routing), and each macro leads the mean register by 47.6 to 64.9 ps
  at SS. The ICGx4 copies keep every register clock pin under 60 ps at TT.
- **Test control slew.** CTS and global route free scan_en, test_mode and
  mbist_mode for electrical repair, as placement does, so the scan_en
  branches to the gate copies are buffered.
- **Global route** repairs a second time on its final routes, inside an
  incremental route. The full route after the first repair had taken setup
  from +20.1 to -40.9 ps and hold from +13.9 to -16.7 ps; after the second
  repair they stood at +20.2 and +14.8 ps.
- **Bank 4 lo pins.** Each hi macro sits one M4 track off its lo twin, where
  the router had left out a piece of a straight M4 run. The pin check stops
  the flow on a missed macro pin and draws no wire.
- **Output port buffers** keep the port's net; the final stage renames none.
- **pb_ready and cq_ready** reach only the port registers' eight slice gates:
  the output queues' FIFO entry gates enable on push alone.
- **Hold margin.** At least 6 ps of hold at every corner in every mode, for
  the top's flat timing.
- **Pending list** empty; the specification says why the locked cell figure
  is twice the estimate.
- **Verification.** The write-buffer replace with another entry of the bank
  draining is in the pipeline model, the specification and a hazards case;
  MBIST takes no read from a macro in a cycle that writes it (11,529 cycles);
  a timeout at distances 1 to 5 behind a SETUP; 16,380 retry exhaustions
  read through COUNTER 9; the SRAM models are plain Verilog. The ecc run
  checks a timer left armed on a QP whose context took an uncorrectable
  error (one ECC completion, the later TIMEOUTs dropped, none after SETUP),
  and the hazards run a parked last write held in its entry through idle
  cycles (design review W7 and W8). These two cases joined the bench after
  the clean run's commit, so the release run is the first sign-off to run
  them.
- **Hand-off views** are built and read back by `make signoff`, the text
  views are committed under views/ and held to the built ones by
  `[[rebuilt]]`, and the integration notes describe this database.

Open:
- Timing, power and IR drop rest on the SRAM macros' typical-only view and
  are estimates.
- At FF eight of the twenty macros lead the mean register by less than the
  35 ps aimed for (20.8 to 48.8 ps at the CTS stage); sign-off's hold at the
  macro inputs passes at every corner.
- The final netlist holds 7,031 hold buffers (11% of its cells). On the
  validation run 3,049 of the CTS stage's 3,331 drove a scan input, because
  the chains are stitched by placement before the tree exists. Stitching
  again by clock leaf after the tree has not been tried.
- Design review W3 (a timeout behind a receive or doorbell event at distance
  5 is not run) and W6 (two surviving mutants, argued equivalent, not
  proved).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `tpe_top` is the top |
| tb/ | self-checking testbench, reference model, scoreboard, behavioural models of the macros and the clock gates |
| model/ | Rumur models of the transport messages and of the pipeline |
| flow/ | constraints by mode, flow settings and one Tcl script per stage |
| checks/ | the project's own checks: four-state reset, macro read path, Vt mix, scan shift, hand-off views |
| signoff/ | sign-off configuration, the specification's limits, the pending list |
| views/ | the release's text views: LEF abstract, pin order, Liberty at three corners, test port description |
| doc/ | specification, interface, design review, protocol models, integration notes |
| runs/ | run table, run records and pictures |
| tests/cases/ | inputs written for the project's tests, the bad inputs among them |

## Tools

The flow needs the machine's `yosys` (with `read_slang`), `openroad`, `sta`,
`verilator`, `iverilog`, `klayout`, the ASAP7 platform under `$FLOW_HOME`, and
the `signoff` command, which is the project's sign-off: only SIGNOFF PASS is
signed off. `make model` also needs Debian's `rumur`.

## Commands

The test command, which CI runs. It builds the flow through placement and holds the placed database (3_2_place.odb, the one that scan stitching reads) to the floorplan and scan targets, with the chains that stitching will cut from it, and to `signoff run --early`. In a clean clone of commit 3eda886, beside another layout run, the flow and its checks took 15.6 minutes, after the sign-off part had stopped in 42 s on that commit's bench (tests ecc, timeout and random fail). That part passed in 2.3 minutes on commit bec927d, so CI on a passing bench takes about 18 minutes. The commit after 3eda886 changes only this README:

    make ci

The release is rebuilt with one command, from a clean checkout with `build/`
an empty link to a folder under /var/cache (about 3.5 hours on 15 cores,
at most 35 GB during detailed routing):

    make signoff

It ends in the full `signoff run --record`. A release then commits the text
views from build/views/ under views/ and the new runs/signoff.csv, and runs
`signoff run signoff/tpe.toml --release` on the same build, which holds the
committed views to the built ones and compares its figures with the record.

| Target | What it does |
|---|---|
| `make ci` | `signoff run --only lock,design,bench,mutants,coverage`; the flow through placement (global placement, legalization and repair), which stops on an unconstrained port, an unmatched constraint, an illegal macro or an unfed supply, and its failing cases; on the placed database, the floorplan and scan target check (before stitching, with the chains that stitching will cut) and its two failing cases, `signoff run --early`, and the own checks and each check's failing case |
| `make signoff` | the whole flow to GDS (through the threshold-swap ECO stage), the hand-off views and their read-back, the own checks on the final netlist and the full `signoff run --record` |
| `make place report image` | synthesis to the placed database under build/flow, timing per mode, the floorplan picture |
| `make congestion` | a global-route probe of the placed design with congestion maps |
| `make model` | both protocol models and the variants that must fail |
| `make views` | GDS, LEF, pin order, Liberty, netlist, SPEF, SDC and test port description for hand-off |
| `make check-views` | reads the hand-off views back: ports of LEF, netlist and Liberty, the Liberty generator lines, the pin order against the LEF, the test port description against the netlist and scan report (`check-views-bad` shows it failing on five bad inputs) |
| `make routed-image` | a picture of the routed GDS, wires on M3 to M7 |
