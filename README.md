# Galena-RMP

Galena-RMP is the host-side port of one die-to-die memory link on a server
compute chiplet. It takes 64-byte line reads and writes from the fabric on its
north edge, holds back every request whose line still has an earlier request
in flight, and sends the rest as 128-bit flits on two 64-bit TX lanes with
forwarded clocks along its south edge. The memory die answers on two
source-synchronous RX lanes with read data, write completions and bank-group
credits. An APB slave on the west edge holds the credit limits, enables and
status. The block is flat in ASAP7 (M1 to M7), with core_clk at 850 MHz, about
42,000 synthesized cells and 18 SRAM macros.

![Floorplan of the routed block, run final_9: register files and tag RAM (blue), cells (grey), clock cells (orange), M7 straps and pins](runs/routed.png)

The specification is in `doc/plan.rst` (units, pipeline, floorplan, clocks and
the derived sizes and margins) and `doc/interface.rst` (ports, flits,
registers and resets). `doc/design_review.rst` keeps the review findings with
the test or run that covers each, and `doc/models.rst` the protocol models.
`doc/integration.rst` is for the chip team that places the block, with the
generated pin map in `doc/pin_map.rst`.

## Targets and results

Figures come from the runs in `runs/runs.csv` (records in `runs/*.rst`,
excerpts in `runs/excerpts/`) and from the testbench and sign-off runs named
beside them. The design is **not signed off**. The latest whole sign-off,
run final_9 (`runs/closure_9.rst`, flow of commit dcffe48 with the clock
gates copied by location), gives SIGNOFF FAIL: 27 checks pass; slack fails on
hold at FF at 9 input-port endpoints (-13.7 ps, listed in `signoff/pending`);
clocks (10 of 9,004 pins over 60 ps at TT, worst 78.2 ps) and record are
open. Every own check passes on final_9, the clock report included. Rows
below that name final_8 (`runs/closure_8.rst`, SIGNOFF OPEN) were not
re-read from final_9.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 35 ps uncertainty | WNS >= 0 | +28.3 ps after the tree, -2.2 ps at global route, +1.7 ps extracted, **+8.3 ps** at sign-off after the ECO | cts_9, grt_9, route_9, final_9 |
| hold, both modes | >= 0 | **-13.7 ps** at FF (fab_wdata_strb[24], 9 input-port endpoints); TX rows at SS: worst slack 15.9 ps (lane 0), 7.0 ps (lane 1) | final_9 (sign-off) |
| global route overflow | 0 | 0 on every layer | grt_8 |
| detailed route violations | 0 | 0 after iteration 6 (71 min on 12 threads) | route_9 |
| DRC, LVS, grid, placement, macros, routing (antenna: the kit has no rules) | pass | pass (LVS traces metal and vias to the cells' pins; the kit has no device deck) | final_8 (sign-off) |
| gate-level simulation, equivalence, crossings, structure | pass | pass | final_8 (sign-off) |
| data slew, capacitance, fanout | <= 320 ps | pass at SS, TT and FF | final_8 (sign-off) |
| clock slew at TT | <= 60 ps | **78.2 ps** (10 of 9,004 clock pins; final_8: 386 pins, 193.6 ps) | final_9 (sign-off) |
| static IR drop, 3 mW per macro | <= 2% per rail | 1.46% VDD (10.2 mV at the tag RAM), 1.31% VSS | final_8 (sign-off) |
| read return rate | <= 600 cycles per 100 lines | 598.5 | bench `+test=workload +seed=1` (final_8) |
| write rate, concurrently | <= 600 cycles per 100 lines | 597.8 | bench `+test=workload +seed=1` (final_8) |
| round trip of that run | >= 3 x 48 - 4 = 140 cycles | 142.6 | bench `+test=workload +seed=1` |
| request to first TX header | <= 7 cycles | 5 (read), 6 (write) | bench, lone requests on all 48 entries |
| synthesized cells | about 42,000 planned, at most 84,000 | 41,697 at HAZARD_ENTRIES = 48 (37,708 without buffers and ties) | final_8 (size) |
| die area and aspect ratio | <= 19,531 um2, 1.99 to 2.01 | 197.64 x 98.82 um = 19,531 um2, 2.00 | final_8 (goals) |
| utilization at start | 54% | 53.8% | run 8 (floorplan) |
| core_clk insertion | <= 350 ps | 221.4 to 285.2 ps at SS, 164.1 to 221.3 ps at FF | final_9 (`make clock-report`) |
| core_clk skew | <= 80 ps | 63.8 ps at SS, 57.2 ps at FF | final_9 (`make clock-report`) |
| rx_clk skew within a lane | <= 80 ps | 30.4 and 28.8 ps at SS | final_9 (`make clock-report`) |
| Gray pointer buses | <= 600 ps, spread <= 400 ps | at most 132.5 ps, spread at most 35.7 ps at SS | final_8 (`make check-gray`) |
| TX data to forwarded clock | within +/-60 ps | lane 0 -31.2 to +36.1 ps, lane 1 -45.0 to +43.7 ps at SS (`doc/lane_table.rst`) | final_9 (`make check-lanes`) |
| RX capture margin at the pins | >= 0 | setup 632.9 ps, hold 21.5 ps (lane 1) at SS | final_9 (`make check-lanes`) |
| Liberty models against the block's timing | within 1 ps or 1% | 2,224 arcs a corner, largest difference 0.001 ps | final_8 (`make check-views`) |
| SLVT share | <= 32% | 5.3% of standard cells | final_8 (`make check-vt`) |
| layers | M1 to M7 | M1 to M7 (floorplan check) | CI |
| mutants | 85% of all, 70% in control | 27 of 30, 18 of 20 (survivors answered in `runs/bench_mutants.rst`) | final_8 (sign-off) |
| coverage | 90% of lines and branches | 99.87% and 99.41% | final_8 (sign-off) |

## What is closed and what is open

Closed: the specification, the review tables and the protocol models; the
RTL at full size (HAZARD_ENTRIES = 48) and its testbench, whose twelve runs
pass with the mutant and coverage bars met; the constraints for both modes;
the flow through global placement in CI, with its landing and floorplan
checks; scan chains that shift in simulation; setup and hold in both modes at
every corner on the extracted database, slew and capacitance, IR drop and the
lane table; and the hand-off views (`make views`), whose committed abstract
and Liberty models pass sign-off's rebuilt check and the project's own view
checks. The integration notes are in `doc/integration.rst`.

**RTL freeze** is declared at commit ff1e11c (`runs/rtl_freeze.rst`): from
there on a change to `rtl/` needs a reason from a report, a review finding or
a failing test. No RTL changed after it.

Open, each a row of `signoff/pending`: hold at FF at 9 input ports
(-13.7 ps, final_9; the flow's ECO, timing both corners in one session, read
+3.4 ps), the clock slew at TT (10 pins, 78.2 ps), and the run record
(`runs/signoff.csv`), which waits for a passing run. The core_clk skew and
insertion limits are met in final_9 (63.8 ps, 285.2 ps). Release 1.0 has not
been made: no release run from a clean checkout has been recorded
(`scripts/release_run.sh` is written for it).

The figures of run 8 come from the flow of commit 1c80015 (stages up to
detailed routing unchanged since 4601a20, with the RTL of ff1e11c); final_8
is `scripts/signoff_all.sh` on that build at commit 5cefa59. Run 9 (cts_9 to
final_9) was built with the flow of commit dcffe48 on run 8's stitched
database, and its sign-off read the views committed with its figures.

## Building

| Command | What it does |
|---|---|
| `scripts/ci_test.sh` | the test command: sign-off of the sources, bench and mutants, the flow through global placement with its landing checks, the early sign-off run on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, macros, pins, power grid, scan flops and global placement, under `build/flow/` |
| `make gds views` | scan chains, clock trees (clock gates copied by location, `flow/clock_gates.tcl`; chains then re-stitched in clock order), repair, global route, detailed route (`ROUTE_THREADS`, 12), extraction, the threshold-swap ECO, the forwarded-clock and TX-row step, fill, GDS and the hand-off views |
| `make views` | the hand-off views under `build/flow/handoff/`: GDS, abstract, netlist, parasitics and Liberty at SS and FF, and a stand-alone SDC for each mode |
| `make views-commit` | copies the abstract and both Liberty models into `views/`, where sign-off compares them with the ones just built |
| `make check-views` | each Liberty model against the block's own timing at the fabric and APB ports, and the abstract against the GDS |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/galena_rmp.toml` and the project's own checks |
| `scripts/release_run.sh [COMMIT]` | the release run: a clean clone of the commit beside this working copy, with an empty build folder, then `make signoff NUM_CORES=8`; writes the verdict, the own checks and the stage times to `build/release/summary.txt` in the clone |
| `make model` | the Murphi models and the reference model's self-test (outside CI) |

Each stage reruns only when the content of its inputs changes. Thread counts
are pinned by `NUM_CORES` (default 4).

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs Yosys (with read_slang),
OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, rumur (Debian package,
for `make model` only) and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`, used where it lies.
