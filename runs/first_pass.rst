First pass from synthesis towards GDS
=====================================

This run took the committed RTL (forwarded clock with three delay buffers)
through synthesis, placement, scan stitching, the clock tree and routing with
``make gds views NUM_CORES=6``. The project's own checks ran on the scan and
clock-tree checkpoints. Figures before routing are on placement parasitics.

Scan chains that did not shift
------------------------------

The scan shift simulation (``checks/scan_shift``) on the earlier stitched
netlist had every chain stuck at a constant::

    SCAN chains=13 cycles=1862 checks=13403 misses=6864
    SCAN FAIL

Synthesis infers 54 clock gates with SE tied low, and they gate 2,510 flops,
so those flops never saw a shift clock. Scan stitching now joins the SE pin of
every inferred gate to scan_en and removes its tie cell::

    [INFO FLW-0059] 54 inferred clock gates take scan_en
    [INFO FLW-0058] stitched 13 chains, removed 1124 tie cells

On the new stitched netlist all 13 chains pass (8 core chains of 830 or 831
flops, 2 of 556 for each RX lane, 122 for APB)::

    SCAN chains=13 cycles=1862 checks=13403 misses=0
    SCAN PASS

TX window
---------

The lane table (``checks/lane_table.tcl``) on the clock-tree checkpoint of the
earlier run put the TX data up to 71 ps after the fall of its forwarded clock
at SS, against the window of 60 ps. The spread along each row was about 85 ps,
centred 23 ps late at SS and 21 ps late at FF, so the forwarded clock got one
more BUFx2 in ``rmp_clock_forward`` (three instead of two).

.. list-table::
   :header-rows: 1

   * - TX data minus clock fall (ps)
     - lane 0 SS
     - lane 1 SS
     - lane 0 FF
     - lane 1 FF
   * - two delay buffers
     - -18.6 to +65.0
     - -19.4 to +70.7
     - -3.8 to +46.2
     - -5.2 to +46.2
   * - three delay buffers
     - -58.9 to +31.0
     - -50.7 to +40.1
     - -26.1 to +24.6
     - -18.3 to +31.2

Lane 0 at SS now has only 1.1 ps to spare at its early edge, so the routed
table decides whether the row itself needs tightening.

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - place_5
     - cts_5
   * - core_clk setup WNS at SS (ps)
     - -7.8
     - +17.1
   * - hold WNS at SS / FF (ps)
     - +11.6 (ideal clocks)
     - +10.4 / +5.5
   * - cells (taps, fill and decap aside)
     - 43,721
     - 51,830
   * - SLVT share
     - 0.6%
     - 4.3%

The clock tree reached every core_clk flop and macro clock pin in 268 to 329
ps at SS with 60 ps of skew, and the RX trees had 54 and 64 ps of skew. The
Gray pointer buses stayed far inside their bounds (at most 127 ps of delay and
24 ps of spread at SS). The four-state reset check in Icarus found no unknown
control output in 56,720 checks.

Fill before detailed routing
----------------------------

The first two attempts at routing stopped before the detailed router::

    [ERROR DPL-0050] No fillers found for RVTN.
    [ERROR DPL-0002] Could not fill gap of 96 sites (5.18x0.27 um) at (2.27, 2.16) um
        between PHY_EDGE_ROW_0_Left_350 and u_rx_lane0.entries\[13\]\[31\]_reg

The decap list held L cells only, and then decap of each flavour without fill.
``filler_placement`` fills each flavour's rows in one pass and must close every
gap, so the list now holds decap and fill cells of all three flavours. On the
global-route checkpoint that placed 56,710 cells. Global routing itself had no
overflow on any layer (M2 49%, M3 53%, M4 41% of the resources used).

Global route and repair
-----------------------

With the fill fixed, global routing again had no overflow on any layer, and
repair on global-route parasitics (setup, then hold at SS and FF) left:

.. list-table::
   :header-rows: 1

   * - Figure (run grt_5)
     - SS
     - FF
   * - setup WNS (ps)
     - +10.2
     - +267.7
   * - hold WNS (ps)
     - +13.6
     - +4.1

That holds 53,623 cells, 14,850 of them buffers, with 4.2% in SLVT. The
repaired and filled database is saved as 5_1_grt_repair.odb. The first
detailed route then stopped on an option that the router no longer takes::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The layers already come from set_routing_layers, so the option was dropped.
The next detailed route ran on 6 threads. Its first pass reported::

    Completing 40% with 6539 violations.
    elapsed time = 00:12:44, memory = 14876.94 (MB).

It had not finished when these records were written. At that rate the first
pass alone takes about half an hour, so the next run gave this stage 12
threads of its own (``ROUTE_THREADS``).

Detailed route to 64 iterations
-------------------------------

On 12 threads, from 5_1_grt_repair.odb, the detailed router's own counts
after each iteration were:

.. list-table::
   :header-rows: 1

   * - Iterations
     - Violations
     - Time
   * - 0, 1, 2
     - 27,970, 6,359, 5,707
     - about 34, 35 and 33 minutes
   * - 3, 4, 5
     - 586, 209, 59
     - about 15 minutes together
   * - 6 to 16
     - 56, 56, 27 (first stubborn-tiles pass), 27, 27, 27, 27, 24
     - 8 to 14 minutes each
   * - 17 to 38
     - between 21 and 61, back to 61 at each optimization pass
     - 8 to 14 minutes each

From iteration 8 on, the count stayed at 21 to 30 (61 at most, right after
the router's periodic optimization passes), all of them rectangle-only
violations on M4 and M5::

    [INFO DRT-0199]   Number of violations = 24.
    Viol/Layer          M4     M5
    Rect Only            6     18
    [INFO DRT-0267] cpu time = 02:34:39, elapsed time = 00:13:57, memory = 22259.20 (MB), peak = 27158.25 (MB)
    ...
    [INFO DRT-0199]   Number of violations = 21.
    Viol/Layer          M4     M5
    Rect Only            3     18

The total wire length stayed at 525,100 um and the via count at 679,000.
The run was still in iteration 38, 5.5 hours in, when it was stopped, so it
left no routed database and no violation report. Detailed routing now stops
after iteration 8 (``DETAIL_ROUTE_ITERATIONS = 9``), the first stubborn-tiles
pass, where the count had reached the level that 30 more iterations did not
improve. The rest are left to the violation report of that run, which names
each one's place, and to the ECO stage.

The router's first three iterations take most of the time (about 100
minutes) and begin with 28,000 violations, most of them M2 end-of-line
keep-out. ``signoff help closing`` gives about 50 minutes of detailed
routing for a flat block of 59,000 cells on this kit on 8 cores, so this is
two to three times that. The cause (pin access in the dense rows,
or guides crowded onto M2) has not been found yet.

Detailed route to iteration 8 and extracted timing (run route_6)
---------------------------------------------------------------

The same detailed route, ended after iteration 8, took 12,028 s on 12
threads and repeated the counts of the longer run exactly (27,970, 6,359,
5,707, 586, 209, 59, 56, 56, 27). It saved 5_2_route.odb with 27
violations::

    [INFO DRT-0199]   Number of violations = 27.
    Viol/Layer          M4     M5
    Rect Only            9     18

The violation report names only five nets, all of them on the core_clk trunk
and H-tree: clock_centre_net (9), clock_nw_net (6),
clock_root_core_clk_net (6), clock_nw_gates_net (3) and clock_sw_gates_net
(3), three markers at each of nine places, each a few tens of nanometres at a
via or jog. These are the nets that ``flow/cts.tcl`` gives the non-default
rule ``clock_trunk`` (double width and spacing on M2 to M7). A double-width
wire that turns or lands on a via leaves a shape that is not a rectangle, and
the kit's M2 to M5 carry RECTONLY, so the router cannot clear them by
rerouting. The fix for the next run is to take the double width off the
trunk rule (keeping the double spacing), or to strip the rule from those five
nets in the ECO and route them again; neither has been run yet.

Extraction (``flow/extract.tcl``, 69 s) and the ECO stage's first report on
the extracted parasitics gave::

    corner check    WNS (ps)     TNS (ps)  failing
    slow   setup       -39.3       -672.2       42
    slow   hold         24.0          0.0        0
    fast   setup       239.3          0.0        0
    fast   hold        -11.7        -98.0       34
    ECO: before, worst setup -39.3 ps, worst hold -11.7 ps, 557 slew, capacitance or fanout misses

Setup at SS lost 49.5 ps from global route (+10.2 ps, run grt_5) and hold at
FF 15.8 ps (+4.1 ps), against the 20 to 45 ps that setup gained in the cases
that ``signoff help closing`` reports for this kit. The worst paths were not read
before these records were written. The ECO stage started its repair on these
figures and was stopped unfinished.

On the same parasitics the lane table (``checks/lane_table.tcl``, draft page
in ``doc/lane_table.rst``) has both RX lanes inside their margins (hold at
least 24.2 ps at SS) and TX lane 1 inside its window, while TX lane 0 at SS
spans -60.1 to +33.5 ps and misses the early edge by 0.1 ps (tx_data0[9]).
The Gray pointer buses (``checks/gray_bus.tcl``) reach at most 130.4 ps with
a spread of at most 23.9 ps at SS. The excerpts are in
``runs/excerpts/route_6.txt``.

Clean build to GDS and sign-off (runs grt_7, route_7, eco_7)
-------------------------------------------------------------

``make signoff NUM_CORES=8`` ran in a fresh clone on an empty build folder,
from commit 9137f31 (the trunk rule with double spacing and single width,
commit 4bf07e9). The ECO stage stopped twice (below); after each fix the same
clone was brought to the new commit and ``make signoff`` started again, and
since each stage's stamp holds the content of its inputs, only extraction and
the ECO ran again. The last start was at commit e27ec16, whose stages before
the ECO are those of 9137f31. Every stage up to global route repeated the earlier runs'
figures exactly (placement -7.8 ps at SS with ideal clocks as in place_5;
after the tree +17.1 ps setup at SS and +5.5 ps hold at FF, 51,830 cells, as
in cts_5). Stage times on this machine:

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis, floorplan, macros, pins, grid, scan flops
     - 51, 14, 12, 10, 51, 14
   * - global placement
     - 599
   * - scan chains
     - 55
   * - clock trees and repair
     - 559
   * - global route, repair, decap and fill
     - 843
   * - detailed route (12 threads)
     - 11,540
   * - extraction
     - 33 to 40

Global route (run grt_7) had no overflow on any layer (M2 49.6%, M3 53.2%, M4
40.7% of the resources) and 621,818 um of wire; after repair on its
parasitics, setup WNS was +14.8 ps at SS and hold +3.1 ps at FF, with 53,747
cells (14,974 buffers, 4.2% SLVT).

Detailed route (run route_7) ended with no violations after iteration 7::

    [INFO DRT-0195] Start 7th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 31:36:47, elapsed time = 03:07:51, memory = 18243.25 (MB), peak = 23820.25 (MB)

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - violations
     - 26,793
     - 6,138
     - 5,196
     - 316
     - 39
     - 4
     - 4
     - 0
   * - minutes
     - 34.5
     - 48.8
     - 44.1
     - 28.5
     - 14.2
     - 4.5
     - 1.9
     - 11.2

Without the double width on the trunk, the rect-only violations of route_6
did not appear: the fix of commit 4bf07e9 is confirmed. Wire length is
524,733 um with 675,911 vias.

Setup lost between global route and extraction
----------------------------------------------

Extraction of the routed database (``flow/extract.tcl``) and the ECO stage's
first report gave setup -48.3 ps at SS (50 endpoints, TNS -1,013.9 ps) and
hold -3.5 ps at FF (2 endpoints), against +14.8 and +3.1 ps at global route:
63 ps of setup lost, where ``signoff help closing`` reports gains of 20 to
45 ps for this kit. ``flow/compare_paths.tcl`` listed the 30 worst endpoints
on the extracted parasitics and timed the same endpoints on the global-route
estimate of 5_1_grt_repair.odb (``COMPARE_TO``), and printed the whole path
from one register on both (``COMPARE_FROM``). All but two are ``u_hazard_table.waiting[*]``
(the others ``u_issue.last_grant[16]`` and ``[17]``). The worst, into
``u_hazard_table.waiting[40]``, from ``u_hazard_table.request_address[19]``,
stage by stage (slow corner, ps):

.. list-table::
   :header-rows: 1

   * - Stage of the path
     - global route
     - extracted
   * - launch clock latency
     - 314.2
     - 304.4
   * - INVx1 ``_68831_`` (13 loads)
     - 97.4 (16.6 fF, slew 206)
     - 109.7 (19.0 fF, slew 238)
   * - BUFx5 ``place6077`` (16 loads)
     - 90.1
     - 115.8
   * - OA33x2 ``_45516_`` after the BUFx24 ``place4946`` (48 loads)
     - 117.7
     - 151.4
   * - clock to data pin, whole path
     - 1,039.2
     - 1,123.9
   * - capture clock latency, common-path credit
     - 263.2, 11.5
     - 251.0, 11.2
   * - slack
     - +39.5
     - -48.3

The data path grew by 85 ps, two thirds of it on three stages that drive long
nets with many loads (13, 16 and 48): the extracted resistance and
capacitance of those wires exceed the layer RC that global route estimates
with (``setRC.tcl`` with clock wires on M5). The clock came out 10 to 12 ps
faster on both sides, which on this path costs 2 ps net. At global route
the worst path into this flop started at a macro read port (+21.1 ps); the
register path above had 18 ps more slack there and lost 88 ps with
extraction. The fix that follows from
this, not yet run, is to repair at global route with a setup margin near the
loss (about 60 ps rather than 10) or with layer RC scaled to the extracted
figures, and to split the 48-load net; the ECO covers the rest.

ECO on the routed database (run eco_7)
--------------------------------------

The ECO stage (``flow/eco.tcl``) first stopped before any edit::

    [ERROR RSZ-0089] Could not find a resistance value for any corner. Cannot evaluate max wire length for buffer.

It now sets the flow's layer RC before repair, while the routed nets keep
their extracted timing. On its estimate the repair then resized 36 cells
(setup WNS +7.4 ps), inserted 30 hold buffers (hold +5.0 ps) and 7 buffers
on 4 nets over their slew limit, and destroyed the wires of the 149 nets
around the 71 changed cells. The detailed router, started on that database,
went over the whole die again and stopped in its first iteration::

    [ERROR DRT-1231] Pin u_hazard_table.g_entry\[40\].entry_write_flag_reg/SE does not have access point
    [ERROR DRT-1231] Pin u_hazard_table.address\[2148\]_reg/SE does not have access point
    ECO: detailed route stopped in round 1: DRT-1231

The error that the router raises holds only its number, so the stage now
reads the named pins from its log and destroys the wires of the 206 nets of
every cell within a micron of them. Neither flop's neighbourhood had changed
(the cells within 2 um stood the same in 5_2_route.odb and
5_3_eco_placed.odb), and keeping every scan-enable leaf net as routed did not
stop the error either. The second round passed the point of the first stop
and ended iteration 0 after 28 minutes with 3,981 violations; it was still in
iteration 1 after 19 more minutes, where the full route had taken 49
minutes, and was stopped: at that pace the ECO would have taken about as long
as the detailed route itself. ``ECO_REPAIR = 0`` now lets the routed
database go on unchanged, with its extracted misses, so that the first pass
reaches GDS and a whole sign-off run. A smaller ECO that the router can take
incrementally, or more margin at global route (above), is open.


Final database and the whole sign-off run (run final_7)
-------------------------------------------------------

With the ECO repair off, the finish stage (11 s), GDS (12 s), the two
hand-off views (57 s each, one corner a session) and the picture
(``runs/routed.png``) followed, and then ``scripts/signoff_all.sh``: the
whole ``signoff run signoff/galena_rmp.toml`` in both modes and every corner,
and the project's own checks. The run took 25 minutes on 8 threads. Its
verdict was::

    SIGNOFF FAIL galena_rmp (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, constrained, exc...

Every check named there after ``gatesim`` failed on one item only, its
``pending/*`` row: the rows written before any whole run said "not yet run",
and the command fails a row under which nothing fails. All their other items
passed: gate-level simulation, equivalence, RTL and structure, crossings,
placement, macros, grid, routing, power (antenna had no rules to apply), DRC, LVS (metal and vias
traced to the cells' pins; the kit has no device deck), corners, parasitics,
constrained, exceptions. The checks that missed on their own items:

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
   * - slack
     - setup -48.3 ps at SS in func (77 of 19,512 endpoints), the path of the
       diagnosis above; output hold -8.4 ps at SS on tx_data0[14] (17 of
       449); hold -3.5 ps at FF in func and shift (2 endpoints)
   * - electrical
     - slew over 320 ps on 333 to 484 pins by corner, worst 408 ps at FF, all
       on scan-enable leaf nets (u_rx_lane1.entries[4][25]_reg/SE)
   * - clocks
     - clock slew at TT up to 161.1 ps against 60 ps at
       u_hazard_table.request_valid_reg/CLK, 557 of 9,004 pins over
   * - ir
     - static drop 2.51% on VDD and 2.52% on VSS against 2%, at the macro
       u_issue.u_read_tags.u_macro, with 3 mW per macro
   * - sdc
     - the 13 scan inputs and outputs, added at layout, had no
       ``[[timing.port]]`` budget; entries were added after this run
   * - record
     - no runs/signoff.csv

Of the project's own checks, the four-state reset check, the scan shift
simulation, the Gray bus check and the SLVT share passed. The lane table
(``doc/lane_table.rst``) has TX lane 0 at SS from -60.4 to +31.4 ps, 0.4 ps
outside its window at tx_data0[14]; RX hold margin is at least 24.2 ps. The
clock report on 6_final.odb has core_clk insertion of 254.7 to 345.6 ps at
SS (inside 350) but skew of 90.9 ps at SS and 97.3 ps at FF against 80; the
rx_clk skews are 53.2 and 49.4 ps at SS. The Gray pointer buses reach at
most 130.6 ps with a spread of at most 23.9 ps at SS.

``signoff/pending`` was then rewritten to hold only these misses, each with
its figure, and ``scripts/signoff_all.sh`` ran again on the same build
(section below). Excerpts of both are in ``runs/excerpts/final_7.txt``.

Second whole sign-off run on the same build (run final_7)
---------------------------------------------------------

With ``signoff/pending`` holding only the misses above, and
``[[timing.port]]`` budgets for the scan ports, ``scripts/signoff_all.sh``
ran again on the final database of run final_7 (10 threads, 21 minutes for
``signoff run``)::

    SIGNOFF OPEN galena_rmp (not signed off): 24 passed; open: ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The sdc check now passes all 25 items. Antenna is not applicable (the kit
has no antenna rules). The own checks gave: four-state reset check, scan
shift, Gray buses and SLVT share pass; the lane table and the clock report
open, as listed in ``signoff/pending``. No run was made with ``--record``,
so the record check stays open.
