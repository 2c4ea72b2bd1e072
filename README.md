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

![Routed layout, run final_7](runs/routed.png)

The specification is in `doc/plan.rst` (units, pipeline, floorplan, clocks and
the derived sizes and margins) and `doc/interface.rst` (ports, flits,
registers and resets). `doc/design_review.rst` keeps the review findings with
the test or run that covers each, and `doc/models.rst` the protocol models.
`doc/integration.rst` is for the chip team that places the block, with the
generated pin map in `doc/pin_map.rst`.

## Targets and results

Figures come from the runs in `runs/runs.csv` (records in `runs/*.rst`,
excerpts in `runs/excerpts/`) and from the testbench and sign-off runs named
beside them. The design is **not signed off**. One `make signoff` in a fresh
clone on an empty build folder has reached GDS, the hand-off views and a
whole sign-off verdict in both modes (run final_7, `runs/first_pass.rst`),
with the ECO repair off; each miss it found stands in `signoff/pending` with
its figure. Run again on that build with the pending list rewritten, the
verdict is SIGNOFF OPEN: 24 checks pass; ir, slack, clocks, electrical and
record are open.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 35 ps uncertainty | WNS >= 0 | -7.8 ps placed (ideal clocks), +17.1 ps after the tree, +14.8 ps after global route, **-48.3 ps** on the final database (77 endpoints) | place_5, cts_5, grt_7, final_7 (sign-off) |
| hold | >= 0 | **-3.5 ps** at FF (2 endpoints); output hold **-8.4 ps** at SS on tx_data0[14] | final_7 (sign-off) |
| global route overflow | 0 | 0 on every layer | grt_7 |
| detailed route violations | 0 | 0 after iteration 7 (3 h 8 min on 12 threads) | route_7 |
| DRC, LVS, grid, placement, macros, routing (antenna: the kit has no rules) | pass | pass (LVS traces metal and vias to the cells' pins; the kit has no device deck) | final_7 (sign-off) |
| gate-level simulation, equivalence, crossings, structure | pass | pass | final_7 (sign-off) |
| slew | <= 320 ps data, <= 60 ps clock | **408 ps** on scan-enable pins (333 to 484 pins); clock **161.1 ps** at TT (557 pins) | final_7 (sign-off) |
| static IR drop, 3 mW per macro | <= 2% per rail | **2.51%** VDD, **2.52%** VSS | final_7 (sign-off) |
| read return rate | <= 600 cycles per 100 lines | 598.5 | bench `+test=workload +seed=1` |
| write rate, concurrently | <= 600 cycles per 100 lines | 597.8 | bench `+test=workload +seed=1` |
| round trip of that run | >= 3 x 48 - 4 = 140 cycles | 142.6 | bench `+test=workload +seed=1` |
| request to first TX header | <= 7 cycles | 5 (read), 6 (write) | bench, lone requests on all 48 entries |
| synthesized cells | about 49,000 | 41,697 at HAZARD_ENTRIES = 48, the largest size allowed | final_7 (synthesis) |
| utilization at start | 54% | 53.8% | place_5 |
| outline | 2:1 rectangle | 197.64 x 98.82 um | place_5 |
| core_clk insertion | <= 350 ps | 254.7 to 345.6 ps at SS, 171.3 to 268.6 ps at FF | final_7 (`make clock-report`) |
| core_clk skew | <= 80 ps | **90.9 ps** at SS, **97.3 ps** at FF (63 and 67 ps after the tree, cts_5) | final_7 (`make clock-report`) |
| rx_clk skew within a lane | <= 80 ps | 53.2 and 49.4 ps at SS | final_7 (`make clock-report`) |
| Gray pointer buses | <= 600 ps, spread <= 400 ps | at most 130.6 ps, spread at most 23.9 ps at SS | final_7 (`make check-gray`) |
| TX data to forwarded clock | within +/-60 ps | lane 0 **-60.4** to +31.4 ps (0.4 ps outside), lane 1 -50.2 to +45.9 ps at SS (`doc/lane_table.rst`) | final_7 (`make check-lanes`) |
| RX capture margin at the pins | >= 0 | setup 636.7 ps, hold 24.2 ps (lane 1) at SS | final_7 (`make check-lanes`) |
| SLVT share | <= 32% | 4.2% | grt_7 |
| layers | M1 to M7 | M1 to M7 (floorplan check) | place_5 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (survivors answered in `runs/bench_mutants.rst`) | sign-off, final_7 |
| coverage | 90% of lines and branches | 99.87% and 99.41% | sign-off, final_7 |

## What is closed and what is open

Closed: the specification, the review tables and the protocol models; the
RTL at full size (HAZARD_ENTRIES = 48) and its testbench, whose twelve runs
pass with the mutant and coverage bars met; the constraints for both modes;
the flow through global placement in CI, with its landing and floorplan
checks; scan chains that shift in simulation; and the first full pass:
`make signoff` from an empty build folder to a routed database with no
detailed-route violations, GDS, hand-off views and a whole sign-off run, in
which gate-level simulation, equivalence, crossings, DRC, LVS, grid,
routing, sdc and power pass (antenna is not applicable: the kit has no
antenna rules).

**RTL freeze** is declared at commit ff1e11c (`runs/rtl_freeze.rst`): from
there on a change to `rtl/` needs a reason from a report, a review finding or
a failing test.

Open, each a row of `signoff/pending`: setup (-48.3 ps) and hold (-3.5 ps,
and -8.4 ps of output hold on TX lane 0) on the final database, since the ECO
repair is off (`ECO_REPAIR = 0`: with it on, the router went over the whole
die again and did not finish in time, `runs/first_pass.rst`); slew on the
scan-enable leaf nets and on clock pins at TT; core_clk skew of 91 to 97 ps;
static IR drop of 2.5%; TX lane 0 0.4 ps outside its window; and the run
record (`runs/signoff.csv`), since no run was made with `--record`. The
setup lost between global route and extraction (63 ps) is diagnosed in
`runs/first_pass.rst`; the fixes named there have not been run.

The figures of run final_7 come from the flow of commit e27ec16 (stages
before the ECO unchanged since 9137f31), with the RTL of ff1e11c; the bench,
mutant and coverage figures were repeated in that sign-off run.

## Building

| Command | What it does |
|---|---|
| `scripts/ci_test.sh` | the test command: sign-off of the sources, bench and mutants, the flow through global placement with its landing checks, the early sign-off run on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, macros, pins, power grid, scan flops and global placement, under `build/flow/` |
| `make gds views` | scan chains, clock trees, repair, global route, detailed route (`ROUTE_THREADS`, 12), extraction and the ECO stage (its repair is off, `ECO_REPAIR = 0`), fill, GDS and the hand-off views |
| `make views` | the hand-off views under `build/flow/handoff/`: GDS, abstract, netlist, parasitics and Liberty at SS and FF, and a stand-alone SDC for each mode |
| `make views-commit` | copies the abstract and both Liberty models into `views/`, where sign-off compares them with the ones just built |
| `make check-views` | each Liberty model against the block's own timing at the fabric and APB ports, and the abstract against the GDS |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/galena_rmp.toml` and the project's own checks |
| `make model` | the Murphi models and the reference model's self-test (outside CI) |

Each stage reruns only when the content of its inputs changes. Thread counts
are pinned by `NUM_CORES` (default 4).

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs Yosys (with read_slang),
OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, rumur (Debian package,
for `make model` only) and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`, used where it lies.
