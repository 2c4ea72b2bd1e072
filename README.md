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

![Floorplan of the routed block, run final_19: register files and tag RAM (blue), cells (grey), clock cells (orange), M7 straps and pins](runs/routed.png)

The specification is in `doc/plan.rst` (units, pipeline, floorplan, clocks and
the derived sizes and margins) and `doc/interface.rst` (ports, flits,
registers and resets). `doc/design_review.rst` keeps the review findings with
the test or run that covers each, and `doc/models.rst` the protocol models.
`doc/integration.rst` is for the chip team that places the block, with the
generated pin map in `doc/pin_map.rst` and the lane table in
`doc/lane_table.rst`.

## Releases

**Release 1.2** is commit 1b0bb33 with the database of run final_19, built
in the working copy's build folder (record `runs/release_1.2.rst`, excerpts
`runs/excerpts/release_1.2.txt`). It replaces release 1.1; the commits after 1b0bb33 change only documents,
run records, `runs/signoff.csv` and `signoff/pending`. Sign-off gave
SIGNOFF PASS, but one own check misses (the start utilization, listed in
`signoff/pending`) and no clean-checkout run was made, so it is not signed
off in full.

- One RTL change, in issue select (`rtl/rmp_issue.sv`): the mark that keeps
  a bank group's credits for a waiting entry now has a rotation pointer of
  its own, takes writes that TX could not yet send, skips groups at a limit
  of 0 and is dropped when its group's limit is set to 0. With the old
  mark, a write of a one-credit group waited 11,599 cycles while 267 later
  writes of its group went first. The bench's random runs now check that
  fewer than HAZARD_ENTRIES later requests of a short group overtake a
  waiting one, and the order in which the mark passes the waiting entries.
- The size limit holds the planned 42,000 cells (at most 63,000 pass).
- Run final_17 built the new RTL from an empty build folder and missed TX
  output setup on lane 1 by 76.1 ps at SS: the last register of the lane's
  row also drove a scan input 82 um away, and the TX step's row pass could
  not mend a pin that missed. The ECO now moves such far loads onto a
  buffer at the register (`flow/eco_tx_hop.tcl`), and the row pass can
  swap the data registers and the forwarded clock's leaf buffer (run
  final_18: +3.7 ps at SS, but -0.8 ps at FF) and runs at SS and then at
  FF (run final_19).
- Run final_19 gave **SIGNOFF PASS** (29 passed; frozen, antenna, levels and faults not applicable, record written) with `signoff run --record`,
  which wrote `runs/signoff.csv`, and every own check passed but the start utilization (54.78% against 54%, listed in `signoff/pending`: the die is fixed by the locked die-area goal and the mend added 174 um2).
- After the record, `scripts/signoff_all.sh` (`NUM_CORES=8`) on the same
  database gave **SIGNOFF PASS** (30 passed, the record check included).
- Not run for this release: `--release`, DRC seeds beyond the default draw, and a clean-checkout run (`scripts/release_run.sh`).
  On this machine a full build takes about 2 h 40 min and a sign-off run
  about 45 min, which did not fit beside the runs above. Release 1.1's flow
  rebuilt byte-equal from a clean clone (run clean_16), and a `make` of the
  committed sources in the working copy found every stage of final_19
  current, but the clean run of this commit is open.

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

Every figure below comes from run final_19 (the build of this release's
sources: final_17's stages up to the detailed route, final_18's ECO, then
the TX step, finishing and the views, `make gds views picture-final
NUM_CORES=8`), from its sign-off (`signoff run --record`) or from its own
checks (`make check-*`, `make clock-report`). Release 1.1's figure is given
where the two differ much.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 35 ps uncertainty | WNS >= 0 | +8.8 ps after the tree, +12.5 ps after repair at global route, -8.3 ps extracted, +15.8 ps after the ECO; **+15.8 ps** at sign-off (`request_address[42]` to `g_entry[14].entry_predecessor[5]`) | cts_17, grt_17, route_17, final_19 |
| hold, both modes, every corner | >= 0 | **+5.2 ps** at FF (`address[2024]` to `address[2125]`, scan input); +22.1 ps at SS | final_19 (sign-off) |
| TX outputs against the forwarded clock, with 8 ps uncertainty | >= 0 | setup **+11.0 ps** (SS), +6.3 ps (TT), +2.2 ps (FF); hold +2.6 ps (SS), +34.9 ps (FF); final_17: setup -76.1 ps at SS | final_19 (sign-off) |
| global route overflow | 0 | 0 on every layer | grt_17 |
| detailed route violations | 0 | 0 at the end of the detailed route (iterations 0 to 4: 13,990 to 2) and of the ECO's incremental route | route_17, final_19 |
| DRC, LVS, grid, placement, macros, routing (antenna: the kit has no rules) | pass | pass (LVS traces metal and vias to the cells' pins; the kit has no device deck). Sign-off's DRC draws 40 of 200 windows of 10 um; other seeds were not run on this release | final_19 (sign-off) |
| macro supply rails with a via from the grid | every rail | 645 of 645 M4 rail shapes | final_17 (grid stage) |
| gate-level simulation, equivalence, crossings, structure | pass | pass | final_19 (sign-off) |
| data slew, capacitance, fanout | <= 320 ps | pass at SS, TT and FF (worst slew 318.6 ps at SS, `_43661_/C1`) | final_19 (sign-off) |
| clock slew at TT | <= 60 ps | **39.5 ps (0 of 9,059 clock pins over)** | final_19 (sign-off) |
| static IR drop (each macro's Liberty power plus 3 mW) | <= 2% per rail | 1.64% VDD (11.5 mV at `clkbuf_3_0_0_clock_ne_net`), 1.57% VSS | final_19 (sign-off) |
| read return rate | <= 600 cycles per 100 lines | 598.5 | bench `+test=workload +seed=1` |
| write rate, concurrently | <= 600 cycles per 100 lines | 597.8 | bench `+test=workload +seed=1` |
| round trip of that run | >= 3 x 48 - 4 = 140 cycles | 142.6 | bench `+test=workload +seed=1` |
| request to first TX header | <= 7 cycles | 5 or 6 (lone requests on all 48 entries; a later cycle fails the bench) | bench `+test=registers` |
| ordering: later requests of a short group sent before a waiting one | < HAZARD_ENTRIES while one group alone is short | at most 11 (one-credit passes of `+test=random`, seeds 3, 4 and 9) | bench |
| synthesized cells | about 42,000 planned, at most 63,000 | 43,260 at HAZARD_ENTRIES = 48 (39,158 without buffers and ties, which the size check counts; release 1.1: 41,679); 50,273 placed | final_19 (size) |
| die area and aspect ratio | <= 19,531 um2, 1.99 to 2.01 | 197.64 x 98.82 um = 19,531 um2, 2.00 | final_19 (goals) |
| utilization at start | 54% | **54.78%**, a miss listed in `signoff/pending` (release 1.1: 53.8%) | final_19 (`make check-vt`) |
| core_clk insertion, registers and macro clock pins | <= 350 ps | 200.4 to 258.6 ps at SS, 143.4 to 185.3 ps at FF | final_19 (`make clock-report`) |
| core_clk skew, registers and macro clock pins | <= 80 ps | 58.1 ps at SS, 41.9 ps at FF | final_19 (`make clock-report`) |
| rx_clk skew within a lane | <= 80 ps | 35.1 and 49.9 ps at SS | final_19 (`make clock-report`) |
| Gray pointer buses | <= 600 ps, spread <= 400 ps | at most 128.9 ps, spread at most 31.2 ps at SS | final_19 (`make check-gray`) |
| TX data to forwarded clock | within +/-60 ps | lane 0 -37.7 to +40.4 ps, lane 1 -49.4 to +41.0 ps at SS (`doc/lane_table.rst`) | final_19 (`make check-lanes`) |
| RX capture margin at the pins | >= 0 | setup 644.6 ps (lane 1), hold 36.0 ps (lane 0) at SS | final_19 (`make check-lanes`) |
| Liberty models against the block's timing | within 1 ps or 1% | 2,224 arcs a corner, largest difference 0.001 ps | final_19 (`make check-views`) |
| SLVT share | <= 32% | 5.1% of standard cells | final_19 (`make check-vt`) |
| scan shift | every chain flushes | 13 chains, 0 misses | final_19 (`make check-scan`) |
| four-state reset | no unknown after reset | 56,720 checks, 0 unknown | final_19 (`make check-xcheck`) |
| layers | M1 to M7 | M1 to M7 (floorplan check) | CI |
| mutants | 85% of all, 70% in control | 27 of 30, 18 of 20 (survivors answered in `runs/bench_mutants.rst`) | final_19 (sign-off) |
| coverage | 90% of lines and branches | 99.87% and 99.41% | final_19 (sign-off) |

## What is closed and what is open

Closed: the specification, the review tables and the protocol models; the
RTL at full size (HAZARD_ENTRIES = 48) and its testbench, whose twelve runs
pass with the mutant and coverage bars met; the constraints for both modes;
the flow from the sources to GDS and the hand-off views; run final_19's
whole sign-off (SIGNOFF PASS) with the own checks of core_clk insertion and
skew over registers and macro pins, rx_clk skew, Gray buses, SLVT share,
lane table, four-state reset, scan shift and the views' arcs passing; the
committed views, pin map, lane table and picture are final_19's, and the
integration notes (`doc/integration.rst`) give that database's figures.

Open: the start utilization, 54.78% against 54% (`check-vt`, listed in
`signoff/pending`); the clean-checkout run of release 1.2 (see Releases);
and DRC seeds beyond sign-off's default draw on its database.
Weaknesses that are not misses, each with its figure and what would remove
it, are listed in `doc/integration.rst` (Open items): one mark for all bank
groups, so the ordering bound holds while one group alone is short; lane
1's TX row clocked late at its west end, mended by threshold swaps; the
issue unit selecting at most every second cycle (1.5 and 2.2 cycles per 100
lines under the rate goals); the read-tag word's bank-group field that is
written and never read; the five surviving mutants; the worst data slew
(318.6 ps of 320 ps); the setup lost from global route to extraction (20.8
ps, run final_17); the thread count in the stage stamps; the stand-alone
SDCs' reference registers; the DRC windows over the macros that sign-off's
sampling rarely draws; and sign-off's macro power against the 3 mW a macro
of the drop target.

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
| `make gds views` | scan chains, clock trees (clock gates copied by location, `flow/clock_gates.tcl`; chains then re-stitched in clock order), repair, global route, detailed route (`ROUTE_THREADS`, 12), extraction, the ECO (threshold swaps, a split of any net still over its slew limit, and a buffer for each far load off a TX output register's path to its pin, with an incremental route of the nets they touch), the forwarded-clock and TX-row step, fill, GDS and the hand-off views |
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
