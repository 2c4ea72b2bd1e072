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

![Floorplan of the routed block, run clean_21 (the same picture as run clean_20): register files and tag RAM (blue), cells (grey), clock cells (orange), M7 straps and pins](runs/routed.png)

The specification is in `doc/plan.rst` (units, pipeline, floorplan, clocks and
the derived sizes and margins) and `doc/interface.rst` (ports, flits,
registers and resets). `doc/design_review.rst` keeps the review findings with
the test or run that covers each, and `doc/models.rst` the protocol models.
`doc/integration.rst` is for the chip team that places the block, with the
generated pin map in `doc/pin_map.rst` and the lane table in
`doc/lane_table.rst`.

## Releases

**Release 1.4** is commit 5f6c569 with the database of run clean_21
(record `runs/release_1.4.rst`, excerpts `runs/excerpts/release_1.4.txt`).
The commits after 5f6c569 change only documents and run records.
`scripts/release_run.sh 5f6c569` built it in one run, from a clean clone
with an empty build folder: `make signoff NUM_CORES=8` took 1 h 35 min
from synthesis to the last own check and gave **SIGNOFF PASS** (30 passed;
frozen, antenna, levels and faults not applicable), with every own check
passing (`make check-*`, `make clock-report`). On the same database,
`signoff run --record` gave **SIGNOFF PASS** (29 passed; the record check
not applicable) and wrote `runs/signoff.csv`, and `signoff run --release`
gave **SIGNOFF PASS** (30 passed). `signoff/pending` is empty.

- Issue select (`rtl/rmp_issue.sv`): one ready entry that lacks a
  bank-group credit or a return slot is marked, and its group's next
  credit and, for a read, the last free slot are kept for it until it wins.
  The mark has a rotation pointer of its own, which moves only when an
  entry is marked, so the next mark goes to the first waiting entry after
  the last one marked, whether or not TX could take it. A group at a limit
  of 0 gets no mark, and a mark whose group's limit is set to 0 is dropped.
  While one group alone is short at a limit of 1, fewer than HAZARD_ENTRIES
  later requests of that group are sent before a waiting one.
- The core is inset 1.62 um (six rows) inside the fixed 197.64 x 98.82 um
  die, so the netlist starts at 53.86% (the specification's 54%, within
  check-vt's 53.5 to 54.5%).
- The ECO swaps flavours on the routed database, and gives a failing
  endpoint's register a faster flavour when every gate on its path is SLVT
  already. It reroutes nothing on this layout.
- Far scan loads on two TX output registers are taken by the TX step's
  row pass. Release 1.2's hop buffers for them are not part of the build:
  `eco/eco_tx_hop.tcl` runs at commit 1b0bb33.
- The pipeline model's mark follows the same rule (`doc/models.rst`).

**Release 1.3** is commit 34af911 with the database of run clean_20
(`runs/release_1.3.rst`), the same RTL, flow settings and figures as
release 1.4, with SIGNOFF PASS under `--record` and `--release`. Its ECO
and later stages were built in a copy of its clean build folder at a later
commit, not in one clean-checkout run. Release 1.4's views, picture, pin
map and lane table are byte-equal to its, apart from the run and commit
named in the two generated pages.

**Release 1.2** is commit 1b0bb33 with the database of run final_19
(`runs/release_1.2.rst`), the first build of the mended issue select. It
passed sign-off with `--record` but started at 54.78% utilization in the
old core and had no clean-checkout run, so it was not signed off in full.

**Release 1.1** is commit 89a63aa with the database of run clean_16
(`runs/release_1.1.rst`): SIGNOFF PASS from a clean checkout, with its
databases byte-equal to the working build final_16, and with `--record` and
`--release`. It timed the 17 register files with the kit's own
`fakeregfile_64x64` model (1.0 and 1.0.1 used an edited copy with lighter
pins), connected every macro supply rail (645 of 645), kept the clock tree's
cells in place after the tree stage and hung each macro's leaf buffer on the
nearest branch, and split nets that stayed over the slew limit after the
ECO's swaps. Its figures are in its record.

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

Every figure below comes from run clean_21 (see Releases), from its
sign-off (`signoff run --record`) or from its own checks (`make check-*`,
`make clock-report`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 35 ps uncertainty | WNS >= 0 | -3.0 ps after the tree, -4.6 ps after repair at global route, -14.7 ps extracted, +2.2 ps after the ECO; **+2.1 ps** at sign-off (`fab_rsp_ready` to `u_read_buffer.pick_slot[0]`) | cts_21, grt_21, route_21, clean_21 |
| hold, both modes, every corner | >= 0 | **+5.2 ps** at FF (`u_write_buffer.beat_strobes[16]` to the strobe macro's `wdata_in[48]`, through the macro's typical-only model); +22.0 ps at SS | clean_21 (sign-off) |
| TX outputs against the forwarded clock, with 8 ps uncertainty | >= 0 | setup **+5.4 ps** (SS), +5.1 ps (TT), +2.3 ps (FF); hold +4.3 ps (SS), +31.9 ps (FF) | clean_21 (sign-off) |
| global route overflow | 0 | 0 on every layer | grt_21 |
| detailed route violations | 0 | 0 at the end of the detailed route (iterations 0 to 5: 20,700 to 0); the ECO swaps flavours only and routes nothing | route_21 |
| DRC, LVS, grid, placement, macros, routing (antenna: the kit has no rules) | pass | pass (LVS traces metal and vias to the cells' pins; the kit has no device deck). Sign-off's DRC draws 40 of 200 windows of 10 um; seeds 1 to 24 (`signoff run --only drc --seed N`) also passed, 171 windows in all (72.3% of the die) | clean_21 (sign-off) |
| macro supply rails with a via from the grid | every rail | 645 of 645 M4 rail shapes | clean_21 (grid stage) |
| gate-level simulation, equivalence, crossings, structure | pass | pass | clean_21 (sign-off) |
| data slew, capacitance, fanout | <= 320 ps | pass at SS, TT and FF (worst slew 301.8 ps at SS, `_48067_/B2`) | clean_21 (sign-off) |
| clock slew at TT | <= 60 ps | **48.8 ps (0 of 9,059 clock pins over)** | clean_21 (sign-off) |
| static IR drop (each macro's Liberty power plus 3 mW) | <= 2% per rail | 1.58% VDD (11.1 mV at the macro `u_read_buffer.g_return[1]`), 1.57% VSS | clean_21 (sign-off) |
| read return rate | <= 600 cycles per 100 lines | 598.5 | clean_21 (sign-off's bench, `+test=workload +seed=1`) |
| write rate, concurrently | <= 600 cycles per 100 lines | 597.8 | clean_21 (sign-off's bench, `+test=workload +seed=1`) |
| round trip of that run | >= 3 x 48 - 4 = 140 cycles | 142.6 | clean_21 (sign-off's bench, `+test=workload +seed=1`) |
| request to first TX header | <= 7 cycles | 5 or 6 (lone requests on all 48 entries; a later cycle fails the bench) | clean_21 (sign-off's bench, `+test=registers`) |
| ordering: later requests of a short group sent before a waiting one | < HAZARD_ENTRIES while one group alone is short | at most 11 (one-credit passes of `+test=random`, seeds 3, 4 and 9) | clean_21 (sign-off's bench) |
| synthesized cells | about 42,000 planned, at most 63,000 | 43,260 at HAZARD_ENTRIES = 48 (39,158 without buffers and ties, which the size check counts); 51,044 placed | clean_21 (size) |
| die area and aspect ratio | <= 19,531 um2, 1.99 to 2.01 | 197.64 x 98.82 um = 19,531 um2, 2.00 | clean_21 (goals) |
| utilization at start | 54% | **53.86%** (core 194.40 x 95.58 um, inset 1.62 um) | clean_21 (`make check-vt`) |
| core_clk insertion, registers and macro clock pins | <= 350 ps | 215.4 to 269.8 ps at SS, 151.4 to 200.5 ps at FF | clean_21 (`make clock-report`) |
| core_clk skew, registers and macro clock pins | <= 80 ps | 54.5 ps at SS, 49.1 ps at FF | clean_21 (`make clock-report`) |
| rx_clk skew within a lane | <= 80 ps | 27.8 and 43.1 ps at SS | clean_21 (`make clock-report`) |
| Gray pointer buses | <= 600 ps, spread <= 400 ps | at most 121.8 ps, spread at most 29.7 ps at SS | clean_21 (`make check-gray`) |
| TX data to forwarded clock | within +/-60 ps | lane 0 -47.7 to +46.5 ps, lane 1 -45.2 to +46.6 ps at SS (`doc/lane_table.rst`) | clean_21 (`make check-lanes`) |
| RX capture margin at the pins | >= 0 | setup 640.7 ps (lane 1), hold 35.6 ps (lane 0) at SS | clean_21 (`make check-lanes`) |
| Liberty models against the block's timing | within 1 ps or 1% | 2,224 arcs a corner, largest difference 0.002 ps | clean_21 (`make check-views`) |
| SLVT share | <= 32% | 5.8% of standard cells | clean_21 (`make check-vt`) |
| scan shift | every chain flushes | 13 chains, 0 misses | clean_21 (`make check-scan`) |
| four-state reset | no unknown after reset | 56,720 checks, 0 unknown | clean_21 (`make check-xcheck`) |
| layers | M1 to M7 | M1 to M7 (floorplan check) | CI |
| mutants | 85% of all, 70% in control | 27 of 30, 18 of 20 (survivors answered in `runs/bench_mutants.rst`) | clean_21 (sign-off) |
| coverage | 90% of lines and branches | 99.87% and 99.41% | clean_21 (sign-off) |

## What is closed and what is open

Closed: the specification, the review tables and the protocol models; the
RTL at full size (HAZARD_ENTRIES = 48) and its testbench, whose twelve runs
pass with the mutant and coverage bars met; the constraints for both modes;
the flow from the sources to GDS and the hand-off views; release 1.4 (run
clean_21, built in one run from a clean checkout of commit 5f6c569) with
SIGNOFF PASS in that run and under `--record` and `--release` on its
database, and every own check passing (core_clk insertion and skew over
registers and macro pins, rx_clk skew, Gray buses, SLVT share and start
utilization, lane table, four-state reset, scan shift and the views'
arcs). The committed views, pin map, lane table and picture are
clean_21's, and the integration notes (`doc/integration.rst`) give that
database's figures. `signoff/pending` is empty.

Open: the 29 DRC windows that neither the default draw nor seeds 1 to 24
drew on this database, 27 of them wholly or partly over the macros.
Weaknesses that are not misses, each with its figure and what would remove
it, are listed in `doc/integration.rst` (Open items): one
mark for all bank groups, so the ordering bound holds while one group alone
is short; thin margins on the TX outputs (+2.3 ps of setup at FF, +4.3 ps
of hold at SS) and on core setup (+2.1 ps, a fabric input path that is SLVT
throughout); far scan loads on two TX output registers, which the row pass
takes in place of release 1.2's hop buffers; the markers that the rerouting
ECO left at the clock trunks on this layout with those buffers; the issue
unit selecting at most every second cycle (1.5 and 2.2 cycles per 100 lines
under the rate goals); the read-tag word's bank-group field that is written
and never read; the five surviving mutants; the setup lost from global
route to extraction (10.1 ps); the thread count in the stage stamps; the
stand-alone SDCs' reference registers; the DRC windows over the macros that
sign-off's sampling rarely draws; and sign-off's macro power against the 3
mW a macro of the drop target.

**RTL freeze** is declared at commit ff1e11c (`runs/rtl_freeze.rst`): from
there on a change to `rtl/` needs a reason from a report, a review finding or
a failing test. One RTL change followed, the mark of issue select (commit
aa10321), for a failing test of the interface's ordering rule
(`runs/release_1.2.rst`).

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
| `make gds views` | scan chains, clock trees (clock gates copied by location, `flow/clock_gates.tcl`; chains then re-stitched in clock order), repair, global route, detailed route (`ROUTE_THREADS`, 12), extraction, the ECO (threshold swaps, the capturing register too where a path is SLVT throughout; a split of any net still over its slew limit, with an incremental route of the nets it touches), the forwarded-clock and TX-row step, fill, GDS and the hand-off views |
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
| `make model-bugs` | every broken variant of the models, each of which must be caught (outside CI) |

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
