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
