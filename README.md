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

![Floorplan of the routed block, run release_1.0: register files and tag RAM (blue), cells (grey), clock cells (orange), M7 straps and pins](runs/routed.png)

The specification is in `doc/plan.rst` (units, pipeline, floorplan, clocks and
the derived sizes and margins) and `doc/interface.rst` (ports, flits,
registers and resets). `doc/design_review.rst` keeps the review findings with
the test or run that covers each, and `doc/models.rst` the protocol models.
`doc/integration.rst` is for the chip team that places the block, with the
generated pin map in `doc/pin_map.rst` and the lane table in
`doc/lane_table.rst`.

## Release 1.0.1 and release 1.0

Release 1.0.1 is commit 1f23952 with the database of run clean_11, and it
is the one to integrate. Run clean_11 is `scripts/release_run.sh 1f23952`:
a clean clone, an empty build folder and `make signoff NUM_CORES=8`, which
gave **SIGNOFF PASS** (30 passed) with every own check passing, in 1 h 28
min (record `runs/clean_11.rst`, excerpts `runs/excerpts/clean_11.txt`).
On its database, `signoff run --release` at the same commit gave **SIGNOFF
PASS** (30 passed, nothing left unrun). It is the same design as release
1.0: every figure that sign-off records (`runs/signoff.csv`) and every
own-check figure came out the same, and the routed picture is byte-equal
to release 1.0's. What differs is the order of the timing arcs in the
committed Liberty models: `flow/views.tcl` now writes each pin's arcs
sorted (`flow/lib_order.tcl`), so that two builds give byte-equal models.
A second build of the same flow in the working copy (run rebuild_11, the
one that made the committed models) gave the same DEF, abstract, models
and netlist byte for byte, and also SIGNOFF PASS.

Release 1.0 is commit cb0d161 with the database of run release_1.0
(`runs/release_1.0.rst`): `--record` and `--release` gave SIGNOFF PASS on
that database, but the clean-checkout run of its flow failed on
bookkeeping (views of the previous run, emptied pending rows). A clean
checkout of cb0d161 was not run; it was expected to fail the rebuilt check
on the arc order above, which a second build of its flow showed.

## Targets and results

Every figure below comes from run release_1.0: `scripts/release_run.sh`
on a clean clone of commit 44f1444 with an empty build folder (`make signoff
NUM_CORES=8`, 2 h 38 min; record `runs/release_1.0.rst`, stage records
`runs/closure_10.rst`, excerpts `runs/excerpts/release_1.0.txt`). The stage
rows name the stage of that run (cts_10 to eco_10 in `runs/runs.csv`); the
rest are its sign-off (`signoff run`) or its own checks (`make check-*`,
`make clock-report`). Run clean_11 (clean checkout of 1f23952, release
1.0.1) printed the same figure in every row: the same stage reports (+28.0,
+23.1, +2.7 and +19.2 ps), the same sign-off figures and the same own-check
tables (`runs/excerpts/clean_11.txt`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 35 ps uncertainty | WNS >= 0 | +28.0 ps after the tree, +23.1 ps after repair at global route, +2.7 ps extracted, **+19.2 ps** after the ECO and at sign-off | cts_10, grt_10, route_10, eco_10, release_1.0 |
| hold, both modes, every corner | >= 0 | **+4.9 ps** at FF (`scan_in_rx0[1]` to a lane 0 entry's scan input); +21.4 ps at SS | release_1.0 (sign-off) |
| TX outputs against the forwarded clock, with 8 ps uncertainty | >= 0 | setup +4.1 ps (SS), +2.8 ps (FF); hold +7.8 ps (SS) | release_1.0 (sign-off) |
| global route overflow | 0 | 0 on every layer | grt_10 |
| detailed route violations | 0 | 0 after iteration 4 (67 min on 12 threads) | route_10 |
| DRC, LVS, grid, placement, macros, routing (antenna: the kit has no rules) | pass | pass (LVS traces metal and vias to the cells' pins; the kit has no device deck). Sign-off's DRC draws 40 of 200 windows of 10 um; 30 draws (the default and `--seed` 1 to 29) all passed and reached about 175 windows, at least 72.9% of the die; the rest lie mostly over the macros (`runs/clean_11.rst`) | release_1.0, clean_11 (sign-off) |
| gate-level simulation, equivalence, crossings, structure | pass | pass | release_1.0 (sign-off) |
| data slew, capacitance, fanout | <= 320 ps | pass at SS, TT and FF (worst slew 314.3 ps at SS) | release_1.0 (sign-off) |
| clock slew at TT | <= 60 ps | **34.9 ps** (0 of 9,004 clock pins over) | release_1.0 (sign-off) |
| static IR drop, 3 mW per macro | <= 2% per rail | 1.46% VDD (10.2 mV at the tag RAM), 1.31% VSS | release_1.0 (sign-off) |
| read return rate | <= 600 cycles per 100 lines | 598.5 | bench `+test=workload +seed=1` (release_1.0 sign-off) |
| write rate, concurrently | <= 600 cycles per 100 lines | 597.8 | bench `+test=workload +seed=1` (release_1.0 sign-off) |
| round trip of that run | >= 3 x 48 - 4 = 140 cycles | 142.6 | bench `+test=workload +seed=1` (release_1.0 sign-off) |
| request to first TX header | <= 7 cycles | 5 (read), 6 (write) | bench, lone requests on all 48 entries |
| synthesized cells | about 42,000 planned, at most 84,000 | 41,679 at HAZARD_ENTRIES = 48 (37,708 without buffers and ties); 49,076 placed | release_1.0 (size) |
| die area and aspect ratio | <= 19,531 um2, 1.99 to 2.01 | 197.64 x 98.82 um = 19,531 um2, 2.00 | release_1.0 (goals) |
| utilization at start | 54% | 53.8% | release_1.0 (`make check-vt`) |
| core_clk insertion | <= 350 ps | 206.5 to 260.4 ps at SS, 147.8 to 197.5 ps at FF | release_1.0 (`make clock-report`) |
| core_clk skew | <= 80 ps | 53.9 ps at SS, 49.7 ps at FF | release_1.0 (`make clock-report`) |
| rx_clk skew within a lane | <= 80 ps | 30.1 and 36.6 ps at SS | release_1.0 (`make clock-report`) |
| Gray pointer buses | <= 600 ps, spread <= 400 ps | at most 128.7 ps, spread at most 29.0 ps at SS | release_1.0 (`make check-gray`) |
| TX data to forwarded clock | within +/-60 ps | lane 0 -36.3 to +32.7 ps, lane 1 -44.2 to +47.9 ps at SS (`doc/lane_table.rst`) | release_1.0 (`make check-lanes`) |
| RX capture margin at the pins | >= 0 | setup 630.3 ps, hold 27.8 ps (lane 1) at SS | release_1.0 (`make check-lanes`) |
| Liberty models against the block's timing | within 1 ps or 1% | 2,224 arcs a corner, largest difference 0.001 ps | release_1.0 (`make check-views`) |
| SLVT share | <= 32% | 4.9% of standard cells | release_1.0 (`make check-vt`) |
| scan shift | every chain flushes | 13 chains, 0 misses | release_1.0 (`make check-scan`) |
| four-state reset | no unknown after reset | 56,720 checks, 0 unknown | release_1.0 (`make check-xcheck`) |
| layers | M1 to M7 | M1 to M7 (floorplan check) | CI |
| mutants | 85% of all, 70% in control | 27 of 30, 18 of 20 (survivors answered in `runs/bench_mutants.rst`) | release_1.0 (sign-off) |
| coverage | 90% of lines and branches | 99.87% and 99.41% | release_1.0 (sign-off) |

## What is closed and what is open

Closed: the specification, the review tables and the protocol models; the
RTL at full size (HAZARD_ENTRIES = 48) and its testbench, whose twelve runs
pass with the mutant and coverage bars met; the constraints for both modes;
the flow from the sources to GDS and the hand-off views; one `make signoff`
from a clean checkout (run clean_11, commit 1f23952) that gives SIGNOFF
PASS, with every sign-off check (setup, hold, clock slew and skew at every
corner, electrical, IR drop, DRC, LVS, equivalence, gate-level simulation,
rebuilt views, goals and record) and every own check (core_clk insertion
and skew, rx_clk skew, Gray buses, SLVT share, lane table, four-state reset,
scan shift and the views' arcs) passing, and `--release` passing on its
database. The hand-off views (`make views`) and the integration notes
(`doc/integration.rst`) describe that database.

The testbench's assertion for the two TX multicycle exceptions (no TX data
change within a quarter cycle of a rising edge of the lane's forwarded
clock; seen to fail with a non-inverted forwarded clock,
`runs/closure_10.rst`) came after release 1.0, so release 1.0's bench,
gate-level and mutant figures come from the bench without it; run
clean_11's come from the bench with it, and are the same figures.

Open: `signoff/pending` is empty, and no target is missed. Noted but not a
miss: sign-off's power figure puts 115.1 mW in the 18 macros, against the
3 mW each (54 mW) that the IR target assumes (`doc/integration.rst`, Open
items); sign-off's DRC checks a sample of the die, and about 25 windows,
most of them over the macros, were drawn by none of 30 draws (see the DRC
row).

**RTL freeze** is declared at commit ff1e11c (`runs/rtl_freeze.rst`): from
there on a change to `rtl/` needs a reason from a report, a review finding or
a failing test. No RTL changed after it.

Earlier runs and their records: run 8 (`runs/closure_8.rst`, final_8,
SIGNOFF OPEN) and run 9 (`runs/closure_9.rst`, final_9, SIGNOFF FAIL on
hold at FF and TT clock slew); `runs/closure_10.rst` finds the causes of
final_9's two misses and gives the release run's stages.

## Building

| Command | What it does |
|---|---|
| `scripts/ci_test.sh` | the test command: sign-off of the sources, bench and mutants, the Liberty arc-order test, the flow through global placement with its landing checks, the early sign-off run on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, macros, pins, power grid, scan flops and global placement, under `build/flow/` |
| `make gds views` | scan chains, clock trees (clock gates copied by location, `flow/clock_gates.tcl`; chains then re-stitched in clock order), repair, global route, detailed route (`ROUTE_THREADS`, 12), extraction, the threshold-swap ECO, the forwarded-clock and TX-row step, fill, GDS and the hand-off views |
| `make views` | the hand-off views under `build/flow/handoff/`: GDS, abstract, netlist, parasitics and Liberty at SS and FF, and a stand-alone SDC for each mode |
| `make views-commit` | copies the abstract and both Liberty models into `views/`, where sign-off compares them with the ones just built |
| `make test-lib-order` | the Liberty models' fixed arc order (`flow/lib_order.tcl`) on small cases in `tests/cases/`: the same arcs reordered must give the same file, a changed value must not, and an unbalanced group is refused; with the sorting taken out the first case fails |
| `make check-views` | each Liberty model against the block's own timing at the fabric and APB ports, and the abstract against the GDS |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/galena_rmp.toml` and the project's own checks |
| `scripts/release_run.sh [COMMIT]` | the release run: a clean clone of the commit beside this working copy, with an empty build folder, then `make signoff NUM_CORES=8`; writes the verdict, the own checks and the stage times to `build/release/summary.txt` in the clone |
| `scripts/drc_windows.py` | which windows of the die a set of sign-off DRC runs (`--seed`) drew, and where the rest lie against the macros; it checks nothing itself |
| `make model` | the Murphi models and the reference model's self-test (outside CI) |

Each stage reruns only when the content of its inputs changes. Thread counts
are pinned by `NUM_CORES` (default 4).

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs Yosys (with read_slang),
OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, rumur (Debian package,
for `make model` only) and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`, used where it lies.
