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

![Placed layout](runs/placement.png)

The specification is in `doc/plan.rst` (units, pipeline, floorplan, clocks and
the derived sizes and margins) and `doc/interface.rst` (ports, flits,
registers and resets). `doc/design_review.rst` keeps the review findings with
the test or run that covers each, and `doc/models.rst` the protocol models.

## Targets and results

Figures come from the runs in `runs/runs.csv` (records in `runs/*.rst`) and
from the testbench and sign-off runs named beside them. The figures after the
clock tree rest on placement parasitics and on the macros' typical-only views
with a 10% derate, so they are estimates until the routed database is
extracted. The design is **not signed off**: no whole sign-off run has been
made yet, and every check it has not judged stands in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 35 ps uncertainty | WNS >= 0 | -7.8 ps placed (ideal clocks), +17.1 ps after the clock tree, +10.2 ps after global route | place_5, cts_5, grt_5 |
| hold at SS and FF | >= 0 | +13.6 ps and +4.1 ps after global route | grt_5 |
| global route overflow | 0 | 0 on every layer | grt_5 |
| setup and hold on extracted parasitics, before the ECO | >= 0 | setup -39.3 ps at SS (42 endpoints), hold -11.7 ps at FF (34 endpoints); 557 slew, capacitance or fanout misses | route_6 |
| detailed route violations | 0 | 27 rect-only (M4, M5), all on the core_clk trunk nets with the double-width rule | route_6 |
| read return rate | <= 600 cycles per 100 lines | 598.5 | bench `+test=workload +seed=1` |
| write rate, concurrently | <= 600 cycles per 100 lines | 597.8 | bench `+test=workload +seed=1` |
| round trip of that run | >= 3 x 48 - 4 = 140 cycles | 142.6 | bench `+test=workload +seed=1` |
| request to first TX header | <= 7 cycles | 5 (read), 6 (write) | bench, lone requests on all 48 entries |
| synthesized cells | about 49,000 | 41,697 at HAZARD_ENTRIES = 48, the largest size allowed | place_5 (synthesis) |
| utilization at start | 54% | 53.8% | place_5 |
| outline | 2:1 rectangle | 197.64 x 98.82 um | place_5 |
| core_clk insertion | <= 350 ps | 268 to 331 ps at SS, 184 to 251 ps at FF | cts_5 |
| core_clk skew | <= 80 ps | 63 ps at SS, 67 ps at FF | cts_5 |
| rx_clk skew within a lane | <= 80 ps | 56 and 55 ps at SS | cts_5 |
| Gray pointer buses | <= 600 ps, spread <= 400 ps | at most 130.4 ps, spread at most 23.9 ps at SS, extracted | route_6 |
| TX data to forwarded clock | within +/-60 ps | lane 0 -60.1 to +33.5 ps (0.1 ps outside), lane 1 -50.7 to +43.3 ps at SS, extracted (`doc/lane_table.rst`) | route_6 |
| RX capture margin at the pins | >= 0 | setup 636.7 ps, hold 24.2 ps (lane 1) at SS, extracted | route_6 |
| SLVT share | <= 32% | 4.3% | cts_5 |
| static IR drop, 3 mW per macro | <= 2% per rail | not measured yet | |
| layers | M1 to M7 | M1 to M7 (floorplan check) | place_5 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (survivors answered in `runs/bench_mutants.rst`) | sign-off `--only mutants`, commit a9d17d0 |
| coverage | 90% of lines and branches | 99.87% and 99.41% | sign-off `--only coverage` |

## What is closed and what is open

Closed: the specification, the review tables and the protocol models; the
RTL at full size (HAZARD_ENTRIES = 48) and its testbench, whose twelve runs
pass with the mutant and coverage bars met; the constraints for both modes,
which pass the early sign-off run on the placed database; the flow through
global placement in CI, with its landing and floorplan checks; scan chains
that shift in simulation; and a clock tree inside its insertion and skew
limits.

**RTL freeze** is declared at commit ff1e11c (`runs/rtl_freeze.rst`): from
there on a change to `rtl/` needs a reason from a report, a review finding or
a failing test.

Open: detailed routing has a database (run route_6, `runs/first_pass.rst`)
with 27 violations on the clock trunk and setup and hold misses on extracted
parasitics; the ECO, fill, GDS and the hand-off views have not completed, so
no whole sign-off run has been made, `make signoff` has not been run from a
clean checkout, and the design is not signed off. The lane table is a first
draft on the routed database before the ECO, with TX lane 0 0.1 ps outside
its window at SS. The IR drop waits for the final database.
Each open item is a row of
`signoff/pending`. The placement, clock-tree and global-route figures above come from the
RTL and flow of commit ff1e11c, with the fill of commit 0bee2bd (nothing
before the route stage has changed since), the route_6 figures from commit
e469b30, and the bench,
mutant and coverage figures from commit a9d17d0.

## Building

| Command | What it does |
|---|---|
| `scripts/ci_test.sh` | the test command: sign-off of the sources, bench and mutants, the flow through global placement with its landing checks, the early sign-off run on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, macros, pins, power grid, scan flops and global placement, under `build/flow/` |
| `make gds views` | scan chains, clock trees, repair, global route, detailed route (`ROUTE_THREADS`, 12), the ECO on extracted timing, fill, GDS and the hand-off views |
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
