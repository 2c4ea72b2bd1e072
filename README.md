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

![Floorplan of the routed block, run final_16: register files and tag RAM (blue), cells (grey), clock cells (orange), M7 straps and pins](runs/routed.png)

The specification is in `doc/plan.rst` (units, pipeline, floorplan, clocks and
the derived sizes and margins) and `doc/interface.rst` (ports, flits,
registers and resets). `doc/design_review.rst` keeps the review findings with
the test or run that covers each, and `doc/models.rst` the protocol models.
`doc/integration.rst` is for the chip team that places the block, with the
generated pin map in `doc/pin_map.rst` and the lane table in
`doc/lane_table.rst`.

## Releases

**Release 1.1** is commit 89a63aa with the database of run clean_16,
signed off from a clean checkout (record `runs/release_1.1.rst`, excerpts
`runs/excerpts/release_1.1.txt`). It replaces release 1.0.1.

- Run clean_16 (`scripts/release_run.sh 89a63aa`: a clean clone on an
  empty build folder, `make signoff NUM_CORES=8`, 1 h 48 min) gave
  **SIGNOFF PASS** (30 passed; frozen, antenna, levels and faults not
  applicable) with every own check passing.
- Its databases from synthesis to the final one, its DEF, netlist,
  picture, abstract and both Liberty models are byte-equal to those of run
  final_16, the working-copy build of the same commit, and the committed
  views equal its hand-off views. The figures below are final_16's; the
  sign-off figures, clock report and lane table of clean_16 printed the
  same.
- `signoff run --record` on final_16's database wrote `runs/signoff.csv`
  (SIGNOFF PASS, 29 passed; the record check is not applicable while
  recording), and `signoff run --release` on the same database after it
  gave **SIGNOFF PASS** (30 passed). They ran on final_16's database, which
  is byte-equal to clean_16's, so as to run beside the clean run.
- Run final_15, the build before 89a63aa, missed sign-off's data-slew
  limit on one net, ``net6527`` (a BUFx10 driving 39 hazard-table address
  loads over 55 x 25 um): up to 332.8 ps at FF against 320 ps after
  extraction, where global route's estimate had read 244 ps. The ECO now
  splits such a net: the loads over 75% of the limit move to a new buffer
  at their centroid, and only that buffer is placed and only its two nets
  rerouted (`flow/eco_split.tcl`). In final_16 that took 27 loads, the
  router's incremental pass ended with 0 violations, and the worst data
  slew fell to 287.0 ps (SS).

What changed from 1.0.1, and why (no RTL and no target changed):

- The 17 register files are timed with the kit's own `fakeregfile_64x64`
  Liberty model where the ASAP7 platform installs it, in synthesis, every
  flow stage, the views and sign-off. Releases 1.0 and 1.0.1 used an edited
  copy of it (`views/fakeregfile_64x64.lib`, now removed) whose clock pins
  had 4 fF against the kit's 25 fF and whose other inputs had 1.2 fF against
  5 fF, with a read delay that grew with load where the kit's is fixed; a
  block must not carry an edited copy of a kit file, and a chip team timing
  1.0.1 with the kit's model would have read a core_clk skew of 71.5 ps at
  SS where our records say 53.9 ps (`doc/integration.rst`, Macros and their
  models). `doc/plan.rst` (Memories) lists both models.
- Every M4 supply rail of every macro now has a via from the grid: 645 of
  645 rail shapes, against 594 in 1.0.1, where the three rails of each
  register file beside the 32 nm gap between the two macro rows had none.
  The grid stage prints the count and stops on any rail not reached.
- The ECO splits nets whose extracted slew stays over the limit after its
  threshold swaps (above), since global route's estimate read up to 1.49
  times low on long nets of the hazard table (run final_15).
- Two clock-tree changes that the heavier macro clock pins called for: the
  tree's cells stay in place after the tree stage, so repairs cannot move
  them and reroute their nets, and each macro's leaf buffer hangs on the
  net whose feeding buffer stands nearest the macro. Without the second,
  run final_13 missed the 80 ps core_clk skew limit at FF (83.0 ps).

**Release 1.0.1** is commit 1f23952 with the database of run clean_11
(`runs/clean_11.rst`): SIGNOFF PASS from a clean checkout and with
`--release`, and the same figures as release 1.0, with the register files
timed by the edited copy of their model (4 fF clock pins, 1.2 fF other
inputs). It stays buildable at its commit.

**Release 1.0** is commit cb0d161 with the database of run release_1.0
(`runs/release_1.0.rst`), also timed with the edited copy: `--record` and
`--release` gave SIGNOFF PASS on that database, but the clean-checkout run
of its flow failed on bookkeeping (views of the previous run, emptied
pending rows). A clean checkout of cb0d161 was not run; it was expected to
fail the rebuilt check on the order of the Liberty arcs, which a second
build of its flow showed.

## Targets and results

Every figure below comes from run final_16 (the build of commit 89a63aa,
`make gds views picture-final NUM_CORES=8`, then `scripts/signoff_all.sh`
on its database). Its stages up to the detailed route are those of run
final_15 (cts_15 to route_15 in `runs/runs.csv`), which the same flow
built; the ECO and what follows are final_16's. The rest are its sign-off
(`signoff run`) or its own checks (`make check-*`, `make clock-report`).
Release 1.0.1's figure is given where it differs in kind.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 35 ps uncertainty | WNS >= 0 | +30.3 ps after the tree, +28.2 ps after repair at global route, +10.9 ps extracted, **+12.6 ps** after the ECO; +12.6 ps at sign-off (`request_address[40]` to `waiting[40]`) | cts_15, grt_15, route_15, eco_16, final_16 |
| hold, both modes, every corner | >= 0 | **+5.3 ps** at FF (`beat_strobes[12]` to the strobe register file's `wdata_in[44]`); +21.7 ps at SS | final_16 (sign-off) |
| TX outputs against the forwarded clock, with 8 ps uncertainty | >= 0 | setup +6.9 ps (SS), +12.9 ps (FF); hold +8.4 ps (SS) | final_16 (sign-off) |
| global route overflow | 0 | 0 on every layer | grt_15 |
| detailed route violations | 0 | 0 after iteration 4 (25 min on 12 threads); the ECO's incremental pass 0 after iteration 5 | route_15, eco_16 |
| DRC, LVS, grid, placement, macros, routing (antenna: the kit has no rules) | pass | pass (LVS traces metal and vias to the cells' pins; the kit has no device deck). Sign-off's DRC draws 40 of 200 windows of 10 um; the default draw and seeds 1 to 4 on final_16 passed and drew 115 of them (50.6% of the area), leaving 55 wholly or partly over the macros and 30 clear of them; on release 1.0.1's database 30 draws reached about 175 (`runs/clean_11.rst`) | final_16 (sign-off, `--only drc --seed 1..4`) |
| macro supply rails with a via from the grid | every rail | 645 of 645 M4 rail shapes (1.0.1: 594) | final_16 (grid stage) |
| gate-level simulation, equivalence, crossings, structure | pass | pass | final_16 (sign-off) |
| data slew, capacitance, fanout | <= 320 ps | pass at SS, TT and FF (worst slew 287.0 ps at SS, `_54071_/A`; final_15: 332.8 ps, see Releases) | final_16 (sign-off) |
| clock slew at TT | <= 60 ps | **34.7 ps** (0 of 9,004 clock pins over) | final_16 (sign-off) |
| static IR drop (each macro's Liberty power plus 3 mW) | <= 2% per rail | 1.48% VDD (10.3 mV at `g_return[7]`), 1.47% VSS | final_16 (sign-off) |
| read return rate | <= 600 cycles per 100 lines | 598.5 | bench `+test=workload +seed=1` (final_16 sign-off) |
| write rate, concurrently | <= 600 cycles per 100 lines | 597.8 | bench `+test=workload +seed=1` (final_16 sign-off) |
| round trip of that run | >= 3 x 48 - 4 = 140 cycles | 142.6 | bench `+test=workload +seed=1` (final_16 sign-off) |
| request to first TX header | <= 7 cycles | 5 (read), 6 (write) | bench, lone requests on all 48 entries |
| synthesized cells | about 42,000 planned, at most 63,000 | 41,679 at HAZARD_ENTRIES = 48 (37,708 without buffers and ties); 49,230 placed | final_16 (size, `make check-vt`) |
| die area and aspect ratio | <= 19,531 um2, 1.99 to 2.01 | 197.64 x 98.82 um = 19,531 um2, 2.00 | final_16 (goals) |
| utilization at start | 54% | 53.8% | final_16 (`make check-vt`) |
| core_clk insertion, registers and macro clock pins | <= 350 ps | 206.8 to 261.1 ps at SS, 145.7 to 187.4 ps at FF | final_16 (`make clock-report`) |
| core_clk skew, registers and macro clock pins | <= 80 ps | 54.3 ps at SS, 41.7 ps at FF (final_13: 83.0 ps at FF) | final_16 (`make clock-report`) |
| rx_clk skew within a lane | <= 80 ps | 27.3 and 37.4 ps at SS | final_16 (`make clock-report`) |
| Gray pointer buses | <= 600 ps, spread <= 400 ps | at most 120.1 ps, spread at most 23.7 ps at SS | final_16 (`make check-gray`) |
| TX data to forwarded clock | within +/-60 ps | lane 0 -38.4 to +37.7 ps, lane 1 -43.6 to +45.1 ps at SS (`doc/lane_table.rst`) | final_16 (`make check-lanes`) |
| RX capture margin at the pins | >= 0 | setup 640.9 ps, hold 21.7 ps (lane 1) at SS | final_16 (`make check-lanes`) |
| Liberty models against the block's timing | within 1 ps or 1% | 2,224 arcs a corner, largest difference 0.001 ps | final_16 (`make check-views`) |
| SLVT share | <= 32% | 4.9% of standard cells | final_16 (`make check-vt`) |
| scan shift | every chain flushes | 13 chains, 0 misses | final_16 (`make check-scan`) |
| four-state reset | no unknown after reset | 56,720 checks, 0 unknown | final_16 (`make check-xcheck`) |
| layers | M1 to M7 | M1 to M7 (floorplan check) | CI |
| mutants | 85% of all, 70% in control | 27 of 30, 18 of 20 (survivors answered in `runs/bench_mutants.rst`) | final_16 (sign-off) |
| coverage | 90% of lines and branches | 99.87% and 99.41% | final_16 (sign-off) |

## What is closed and what is open

Closed: the specification, the review tables and the protocol models; the
RTL at full size (HAZARD_ENTRIES = 48) and its testbench, whose twelve runs
pass with the mutant and coverage bars met; the constraints for both modes;
the flow from the sources to GDS and the hand-off views, with every macro
timed by the kit's own model and every macro rail connected; run final_16's
whole sign-off (SIGNOFF PASS) with every own check (core_clk insertion and
skew over registers and macro pins, rx_clk skew, Gray buses, SLVT share,
lane table, four-state reset, scan shift and the views' arcs) passing; the
committed views, pin map, lane table and picture are final_16's, and the
integration notes (`doc/integration.rst`) give that database's figures.

Release 1.1 is signed off from a clean checkout (run clean_16, see
Releases). `signoff/pending` is empty. Weaknesses that are not misses, each with its figure and what would
remove it, are listed in `doc/integration.rst` (Open items): the issue unit
selecting at most every second cycle (1.5 and 2.2 cycles per 100 lines
under the rate goals), the read-tag word's bank-group field that is written
and never read, the five surviving mutants, the worst data slew (287.0 ps
of 320 after the ECO's split; global route's slew estimate reads up to 1.49
times low on long nets), the setup lost from global route to extraction
(17.3 ps, run final_15), the thread count in the stage stamps, the
stand-alone SDCs' reference registers, the DRC windows over the macros that
sign-off's sampling did not draw, and sign-off's macro power against the
3 mW a macro of the drop target.

**RTL freeze** is declared at commit ff1e11c (`runs/rtl_freeze.rst`): from
there on a change to `rtl/` needs a reason from a report, a review finding or
a failing test. No RTL changed after it.

Earlier runs and their records: release 1.0.1's clean run
(`runs/clean_11.rst`), run 8 (`runs/closure_8.rst`, final_8,
SIGNOFF OPEN) and run 9 (`runs/closure_9.rst`, final_9, SIGNOFF FAIL on
hold at FF and TT clock slew); `runs/closure_10.rst` finds the causes of
final_9's two misses and gives the release run's stages.

## Building

| Command | What it does |
|---|---|
| `scripts/ci_test.sh` | the test command: sign-off of the sources, bench and mutants, the Liberty arc-order test, the flow through global placement with its landing checks, the early sign-off run on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, macros, pins, power grid, scan flops and global placement, under `build/flow/` |
| `make gds views` | scan chains, clock trees (clock gates copied by location, `flow/clock_gates.tcl`; chains then re-stitched in clock order), repair, global route, detailed route (`ROUTE_THREADS`, 12), extraction, the ECO (threshold swaps, and a split with an incremental route of any net still over its slew limit), the forwarded-clock and TX-row step, fill, GDS and the hand-off views |
| `make views` | the hand-off views under `build/flow/handoff/`: GDS, abstract, netlist, parasitics and Liberty at SS and FF, and a stand-alone SDC for each mode |
| `make views-commit` | copies the abstract and both Liberty models into `views/`, where sign-off compares them with the ones just built |
| `make test-lib-order` | the Liberty models' fixed arc order (`flow/lib_order.tcl`) on small cases in `tests/cases/`: the same arcs reordered must give the same file, a changed value must not, and an unbalanced group is refused; with the sorting taken out the first case fails |
| `make check-views` | each Liberty model against the block's own timing at the fabric and APB ports, and the abstract against the GDS |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/galena_rmp.toml` and the project's own checks |
| `scripts/release_run.sh [COMMIT]` | the release run: a clean clone of the commit beside this working copy, with an empty build folder, then `make signoff NUM_CORES=8`; writes the verdict, the own checks and the stage times to `build/release/summary.txt` in the clone |
| `make macro-report MACRO_STAGE=STAGE` | the macros' clock pins (latency against the core_clk registers, slew) and the worst setup and hold into and out of the macros at SS, FF and TT, on one stage's database (4_2_cts, 5_1_grt_repair, 5_2_route, 5_3_eco or 6_final); it measures only, and at global route it routes the database afresh |
| `scripts/drop_map.py` | a map of sign-off's static drop table (`ir/VDD.voltage.csv`), worst drop per 2 um bin with the macros outlined; it checks nothing itself |
| `scripts/drc_windows.py` | which windows of the die a set of sign-off DRC runs (`--seed`) drew, and where the rest lie against the macros; it checks nothing itself |
| `make model` | the Murphi models and the reference model's self-test (outside CI) |

Each stage reruns only when the content of its inputs changes. Thread counts
are pinned by `NUM_CORES` (default 4); the stamps of placement, the tree and
global route hold the thread count, so a build at another count reruns from
placement (see `doc/integration.rst`, Open items).

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs Yosys (with read_slang),
OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, rumur (Debian package,
for `make model` only) and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`, used where it lies.
