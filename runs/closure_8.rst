Closure pass on the fixed outline (run 8)
=========================================

Run final_7 missed setup by 48 ps, hold by 3.5 ps, the TX window of lane 0
by 0.4 ps, the slew limit on scan enables, the clock slew limit at TT, the
core_clk skew budget and the IR budget. Before the next full route we went
back through its databases and reports, one class of miss at a time, and put
every fix that a report justified into one run. The die is now fixed at
197.64 x 98.82 um by the flow settings, so a netlist change no longer moves
it. Run 8 was started with ``make route NUM_CORES=8`` at commit f5f16c5 plus
the closure changes of 4601a20 (the same files, uncommitted at the start),
and the stages after detailed routing at the commit named below.

Hold buffers by endpoint
------------------------

We counted the hold buffers of final_7's global-route database by what the
last buffer of each chain drives (an own script on ``5_1_grt_repair.odb``).

.. list-table::
   :header-rows: 1

   * - Hold buffers ending at
     - final_7
     - run 8, after the tree
   * - scan inputs only
     - 5,201
     - 699
   * - scan inputs and logic (shared with a functional net)
     - 601
     - 97
   * - logic
     - 2,811
     - 2,283
   * - flop data inputs
     - 417
     - 383
   * - macro inputs
     - 379
     - 590
   * - macro inputs and logic
     - 1
     - 10
   * - all
     - 9,410
     - 4,062

Six in ten hold buffers sat on scan links. An SI pin of SDFHx1 has a hold
time of about -3 ps at FF against a clock-to-output of about 30 ps, so a link
fails the 10 ps hold margin as soon as its capturing flop is clocked about
15 ps after its launching flop. Stitched by location before the tree, the
chains crossed from leaf to leaf at random, and 5,215 endpoints failed hold
after the tree. The 601 buffers on shared nets also delayed functional paths,
the worst setup path of final_7 among them (hold16914 and hold16006 on
``request_address[19]``).

``flow/scan_reorder.tcl`` now re-stitches each chain once the tree is built.
A chain keeps its flops and ports, visits its clock leaves from the latest to
the earliest in windows of 15 ps, and walks each window by nearest neighbour.
Only a link inside a window can see a later capturing clock, and by less than
the window. Tried on final_7's tree database, it removed 4,022 scan buffers
and left 190 scan inputs under 10 ps of hold slack. In run 8 the tree stage
found 2,711 hold endpoints (5,215 before) and inserted 4,062 hold buffers
(7,510 before). Hold repair now also leaves alone a path whose setup slack
would fall under 50 ps (``HOLD_SETUP_GUARD_PS``).

Setup loss from global route to extraction
------------------------------------------

On final_7 we compared the global-route estimate with extraction net by net
(``report_wire_length``, the routed SPEF and ``flow/compare_paths.tcl`` with
copies of the RC setting). The layer RC is not the cause. Extracted over
estimated wire capacitance is 1.005 over all signal nets and 1.009 on nets
over 50 um with 16 loads or more, and total resistance agrees within 3%. The
difference lies in the driver-to-sink resistance (1.22 times the estimate on
long high-fanout nets, with 2.4 times the vias of the global route and M2
length moved up to M3 and M4) and in the delay calculation from the slower
input slews. On the worst path three nets carried 72 of the 86 ps.

.. list-table::
   :header-rows: 1

   * - RC used at global route
     - mean error, 30 worst endpoints (ps)
     - worst error (ps)
     - mean error, 19 other endpoints (ps)
   * - kit's layer RC
     - +66.4
     - +79.8
     - +9.6
   * - fitted capacitance, resistance x 1.22
     - +35.8
     - +45.7
     - -10.1

The error is optimistic on the hazard-table paths and small elsewhere, so a
scaled RC would only move it around. We kept the kit's RC and raised the
setup margin of the repair at global route to 50 ps instead. The fitted
per-layer figures stand in this record for a later run:

.. list-table::
   :header-rows: 1

   * - Layer
     - c kit (fF/um)
     - c extracted per routed um
     - r kit (kohm/um)
     - r extracted per routed um
   * - M2
     - 0.1845
     - 0.1841
     - 0.0462
     - 0.0305
   * - M3
     - 0.1540
     - 0.1739
     - 0.0363
     - 0.0314
   * - M4
     - 0.1894
     - 0.2194
     - 0.0203
     - 0.0174
   * - M5
     - 0.1716
     - 0.1794
     - 0.0193
     - 0.0182
   * - M6
     - 0.1761
     - 0.2038
     - 0.0119
     - 0.0108
   * - M7
     - 0.1470
     - 0.1763
     - 0.0125
     - 0.0115

What the fit left out: 2,828 nets whose names ``report_wire_length -net``
does not accept (11% of the capacitance), and the fast corner.

Scan enables
------------

The worst slew of final_7 (408 ps against 320) sat on a BUFx24 that drove 95
scan enables. Repair at stitching had seen no fault in it. Stitching now
repairs with a fanout limit of 32 (``SCAN_MAX_FANOUT``), which in run 8 added
648 buffers on 211 nets, and the repair at global route works to 80% of the
slew limit.

Clock leaves at TT
------------------

557 clock pins of final_7 were over the TT slew limit of 60 ps, on leaf nets
of 30 sinks behind BUFx4 balance buffers. The balance cell is now BUFx12f and
its window 40 ps. On run 8's tree database, with placement parasitics and
the kit's TT views, 186 clock pins are over 60 ps (worst 154 ps at
``u_hazard_table.tail[3]_reg/CLK``), against 601 on final_7's routed
database read the same way. The rest sit on tree-built nets of up to 27 sinks
(``clknet_leaf_8_u_read_buffer.out_clk_regs``) and on the gated branches of the
hazard entries: the tree's cluster size of 30 and diameter of 50 um is the
next cause to take up.

IR drop at the tag RAM
----------------------

In final_7's voltage map the tag RAM (``u_issue.u_read_tags.u_macro``,
fakeram7_64x28) dropped 17.6 mV, twice any register file (9.0 mV at most).
It is only 6 um high, so a single M6 strap of each net crossed it. It now has
a macro grid of its own, with M5 and M6 straps at a 1.08 um pitch and vias to
M7. Our own estimate (``analyze_power_grid`` with 3 mW in every macro, the M7
pins as sources and no cell current, so lower than sign-off's figure) gave
10.6 mV before and 6.1 mV after, with the register files unchanged at 4.5 mV.

ECO by threshold swaps
----------------------

With rerouting, final_7's ECO took the router over the whole die. The kit's
three flavours of a cell share footprint, pins and wiring, so the ECO now
repairs by flavour swaps alone (``flow/eco_vt.tcl``): faster flavours on the
failing setup paths, slowest stages first, where the hold slack through the
cell stays above its margin, and slower ones on failing hold paths where the
setup slack allows. It uses ``replace_cell``, which keeps the extracted
parasitics. The resizer's own swap crashed in ``GlobalRouter::addDirtyNet``
with no global route loaded. On final_7's routed database::

    ECO: before, worst setup -48.3 ps, worst hold -3.5 ps, 509 slew, capacitance or fanout misses
    ECO: setup, 44 cells to a faster flavour
    ECO: hold, 6 cells to a slower flavour
    ECO: after, worst setup -6.6 ps, worst hold -3.5 ps, 509 slew, capacitance or fanout misses

The hold miss stayed because its launching flop drives a setup-critical path.
No routing was needed, so the stage took 11 minutes on 3 threads.

Forwarded clocks
----------------

``flow/tx_centre.tcl`` times each lane at SS and at FF, one corner a session,
for every count of SLVT, LVT and RVT among the inverter and the three
buffers of its forwarded clock, and keeps the choice with the most room at
the worse corner. The generated clocks keep their old latency after a swap
until ``sta::update_generated_clks`` is called. On final_7:

.. list-table::
   :header-rows: 1

   * - Lane
     - flavours
     - SS spread (ps)
     - FF spread (ps)
     - room (ps)
   * - 0
     - R R R R (as built)
     - -60.4 to +31.3
     - -27.7 to +27.8
     - -0.4
   * - 0
     - L L R R
     - -45.1 to +44.1
     - -22.7 to +31.9
     - 14.9
   * - 1
     - R R R R (as built, kept)
     - -50.2 to +45.9
     - -19.9 to +38.7
     - 9.8

Run 8 up to detailed routing
----------------------------

Stage times on 8 threads (detailed routing on 12): placement 531 s, scan
stitching 38 s, clock tree and repair 552 s, global route and repair 1,265 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - final_7
     - run 8
   * - cells after the tree
     - 51,830
     - 49,148
   * - hold endpoints found after the tree
     - 5,215
     - 2,711
   * - hold buffers inserted after the tree
     - 7,510
     - 4,062
   * - setup WNS at SS after the tree (placement parasitics)
     - +17.1 ps
     - +30.2 ps
   * - setup WNS at SS at global route, before and after repair
     - not kept, +14.8 ps
     - -66.1 ps (399 endpoints), +12.8 ps
   * - hold WNS at FF after repair at global route
     - +3.1 ps
     - +5.3 ps
   * - cells at global route
     - 53,747
     - 50,613
   * - global-route usage of M2 and M3
     - 49.6%, 53.2%
     - 56.9%, 59.6%
   * - overflow
     - 0
     - 0
   * - core_clk skew at SS after the tree (``make clock-report``)
     - 63 ps
     - 68.5 ps
   * - violations after the router's first pass
     - 26,793 (34.5 min)
     - 23,010 (30.6 min)

Repair at global route reached +12.8 ps, not the 50 ps that it was asked
for: its worst endpoints are ``error_valid_reg``, ``u_issue.last_grant`` and
``u_hazard_table.issued``, not the waiting registers of final_7. The router's
first pass still left most of its violations on M2 (6,210 end-of-line
keep-outs, 981 end-of-line, 1,218 shorts), so the higher M2 and M3
adjustments and 3,100 fewer cells took only a tenth off that pass.

Clock tree variants, on run 8's stitched database
-------------------------------------------------

To find the next fix for the TT clock slew, we ran the tree stage again on
run 8's stitched database with other settings (a copy of ``flow/cts.tcl``,
3 threads). The leaves over 60 ps at TT were mostly the gated branches of
the hazard entries: each entry's flops lie scattered over up to 112 x 10 um
of the die, and the builder gave a branch of 6 to 14 sinks a single leaf
net.

.. list-table::
   :header-rows: 1

   * - Tree settings
     - clock pins over 60 ps at TT (worst)
     - core_clk skew SS / FF
     - latest core_clk sink at SS
   * - run 8: clusters of 30 within 50 um
     - 186 (154 ps)
     - 68.5 / 69.1 ps
     - 331.7 ps
   * - clusters of 16 within 25 um, then ``repair_clock_nets -max_wire_length 40``
     - 0 (49.7 ps)
     - 146.7 / 99.0 ps
     - 414.4 ps
   * - clusters of 16 within 25 um, no wire repair
     - 157 (154 ps)
     - 75.1 / 74.8 ps
     - 331.7 ps

Repeaters on the long leaves meet the TT limit but put the gated branches up
to 80 ps behind the rest, past the insertion limit, and smaller clusters do
not split a gated branch. The cause is where the entries' flops stand, so the
next attempt keeps each entry's flops together (or gives the repeated branches
an earlier tap) rather than changing the builder's settings.

Detailed routing, ECO and the TX rows (run 8)
---------------------------------------------

Detailed routing took 8,840 s on 12 threads (final_7: 11,540 s) and reached
0 violations after iteration 4 (final_7: after iteration 7). Wire length rose
from 524.7 to 545.1 mm, partly from the chains' longer links.

.. list-table::
   :header-rows: 1

   * - Iteration
     - final_7 violations (minutes)
     - run 8 violations (minutes)
   * - 0
     - 26,793 (34.5)
     - 23,010 (30.6)
   * - 1
     - 6,138 (48.8)
     - 4,571 (50.2)
   * - 2
     - 5,196 (44.1)
     - 3,683 (36.5)
   * - 3
     - 316 (28.5)
     - 152 (19.5)
   * - 4
     - 39 (14.2)
     - 0 (5.7)

The stages after routing ran with ``make -o build/flow/5_2_route.odb eco tx
finish gds views picture-final NUM_CORES=8``, at commit 1c80015 for their
last run. Extraction took 32 s and the threshold-swap ECO 114 s::

    ECO: before, worst setup -32.5 ps, worst hold 2.6 ps, 0 slew, capacitance or fanout misses
    ECO: setup, 8 cells to a faster flavour
    ECO: hold, 16 cells to a slower flavour
    ECO: after, worst setup 5.7 ps, worst hold 4.8 ps, 0 slew, capacitance or fanout misses

The first run of that stage had looked cells up by their timing names, which
the database holds with escaped brackets, so every flop and bus cell was
skipped (5.7 ps and 3.6 ps). The loss from global route to extraction was
45 ps on this run (+12.8 to -32.5 ps), against 63 ps on final_7.

The TX spreads grew with the new tree: lane 0 spanned -56.5 to +53.5 ps at
SS, 110 ps, which no choice of the forwarded clock's flavours fits into the
window less the 8 ps of uncertainty that the lock now gives tx_fclk (104 ps).
The clock choice kept every cell in RVT (3.5 ps of room without the
uncertainty), and the new equalizing step then swapped 8 cells of the row at
SS: six flops of the early bits tx_data0[57] to [63] to RVT, one late flop
(tx_data0[0]) to SLVT and one inverter. Lane 0's worst slack against the
SDC's window went from -4.5 ps (output hold at tx_data0[62]) to +3.3 ps, and
lane 1 needed no swap (+3.0 ps).

.. list-table::
   :header-rows: 1

   * - Lane table, run 8 (``make check-lanes``)
     - SS
     - FF
   * - TX 0 spread
     - -48.7 to +44.5 ps
     - -21.4 to +31.9 ps
   * - TX 1 spread
     - -48.6 to +49.0 ps
     - -18.5 to +39.4 ps
   * - RX 0 setup / hold margin
     - 673.5 / 42.9 ps
     - 685.0 / 70.9 ps
   * - RX 1 setup / hold margin
     - 624.8 / 31.0 ps
     - 667.7 / 58.7 ps

The routed clock tree is worse than the tree's estimate by 43 ps of skew
(``make clock-report``: core_clk 277.6 to 389.5 ps at SS, skew 111.8 ps; FF
198.3 to 309.6 ps, skew 111.3 ps). Both the skew and the insertion limit of
350 ps are now set by the gated leaf of ``u_hazard_table.g_entry[6]``, whose
sinks lie scattered, the same cause as the TT slew above.

Whole sign-off on run 8 (run final_8)
-------------------------------------

``scripts/signoff_all.sh`` with ``NUM_CORES=12`` on run 8's build, at commit
5cefa59 (its pending rows as committed there). It ran once before, with the
same verdict, on the same build with the pending rows' texts still without
their figures. Excerpts are in ``runs/excerpts/final_8.txt``::

    SIGNOFF OPEN galena_rmp (not signed off): 28 passed; open: clocks, record; not applicable: frozen, antenna, levels, faults
    own check xcheck: pass
    own check scan: pass
    own check gray: pass
    own check vt: pass
    own check lanes: pass
    own check views: pass
    own check clocks: open (listed in signoff/pending)
    every miss is listed in signoff/pending

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - final_7
     - final_8
   * - setup at SS, func
     - -48.3 ps
     - +5.7 ps (``request_address[17]`` to ``waiting[24]``)
   * - hold at FF, func and shift
     - -3.5 ps
     - +5.3 ps (``fabric_tag[214]`` to the tag RAM's ``wd_in[10]``)
   * - TX output hold / output setup at SS
     - -8.4 ps / met
     - +3.3 ps / +3.0 ps
   * - data slew
     - 408 ps on 333 to 484 pins
     - pass at every corner
   * - clock slew at TT
     - 161.1 ps, 557 pins
     - 193.6 ps, 386 pins
   * - IR drop VDD / VSS
     - 2.51% / 2.52%
     - 1.46% / 1.31%
   * - core_clk skew SS / FF (own report)
     - 90.9 / 97.3 ps
     - 111.8 / 111.3 ps
   * - core_clk latest register at SS (own report)
     - 345.6 ps
     - 389.5 ps
   * - TX lane 0 spread at SS (own lane table)
     - -60.4 to +31.4 ps
     - -48.7 to +44.5 ps

What was not run: no release run from a clean checkout on an empty build
folder (synthesis of run 8 was the stamped result of final_7's, whose inputs
are unchanged), and no run with ``--record``, since the clocks check is open.
The stages after detailed routing ran twice on run 8's routed database: first
with the ECO's cell lookup that skipped bracketed names and without the TX
equalizing step, then at 1c80015. The figures above are from the second.

CI (``.ci/run`` on a clean clone with an empty HOME) passed at a84deb8 in
1,068 s.
