Release 1.1: the register files with the kit's model, every macro rail connected
==============================================================================

Release 1.1 rebuilds the frozen design from synthesis with the kit's own
Liberty model of the register files and a power grid that reaches every M4
rail of every macro. No RTL and no target changed. This page gives what
changed and why, the runs that led to the flow of release 1.1 (grt_12,
final_13, grt_14, final_14, final_15 and final_16, all in the working
copy's build folder on 8 threads), the stage-by-stage comparison with
release 1.0.1, and the release run itself.

What changed
------------

The register files' model
~~~~~~~~~~~~~~~~~~~~~~~~~

``MACRO_LIBS`` (``Makefile``) and the ``fakeregfile_64x64`` entry of
``signoff/galena_rmp.toml`` read the kit's ``lib/NLDM/fakeregfile_64x64.lib``
of the ASAP7 platform where it lies; the edited copy
``views/fakeregfile_64x64.lib`` that releases 1.0 and 1.0.1 used is removed
(commit 54a6259). The 10% derate of the typical-only macros stays in the
constraints. No tool refused anything in the kit's file: Yosys reads it with
``read_liberty -lib`` without a message, and OpenROAD's only message is the
one it already gave for the tag RAM's kit model and for the edited copy,
because the one typical model is read into both corners::

    [WARNING STA-1140] /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib line 1, library fakeregfile_64x64 already exists.

Synthesis gave a netlist byte-equal to release 1.0.1's; only the macro area
that it reports changed (229.324 against 234.080 um² a register file).
Placement and every stage after it differ from release 1.0.1's, since the
placer's repair reads the heavier pins.

The macro rails
~~~~~~~~~~~~~~~

pdngen cuts each macro grid's straps where another macro's grid area
(macro and halo) begins. The two rows of register files stand 32 nm apart,
so with 2 um halos each grid ran into its neighbour's, and the M5 straps of
both stopped short of the three M4 rails next to the gap: 51 of the 645
macro rail shapes had no via (3 of the 37 of each register file, the tag
RAM's 16 all had one). Each macro grid's halo above and below is now half
the gap to the nearest macro on that side (0.016 um between the rows, 2 um
elsewhere); left and right keep 2 um (commit ce202ec). The grid stage counts
the rail shapes that lie under a V4 cut of their own net
(``flow/macro_rails.tcl``) and stops on any that does not::

    [INFO FLW-0032] macro M4 supply rails: 645 reached by a via, 0 not reached

With the old halos the same stage stops on 51 (seen on a copy of the stage
with the halos put back)::

    [INFO FLW-0032] macro M4 supply rails: 594 reached by a via, 51 not reached
    [WARNING FLW-0033] u_read_buffer.g_return\[0\].u_return.u_macro VSS rail (13.596 52.080) (21.764 52.176) has no V4 cut

Over the gap, the M5 straps of the two rows now end 0.296 um apart on VSS
and 1.824 um on VDD, against 5.112 and 4.503 um before.

The clock tree
~~~~~~~~~~~~~~

With 25 fF on each of the 35 macro clock pins the tree moved, and two
weaknesses of the flow showed:

- Run grt_12 (first build with the kit's model): hold repair at global
  route left FF hold at +10 ps, but legalization after it moved 13 of the
  668 clock cells by up to 1 um, and the incremental global route then
  rerouted ``clknet_0_clock_ne_net``, which feeds eight macro leaf buffers:
  63 ps of wire and 190 ps of slew at FF before the leaf buffer of
  ``g_data[3]``, whose write data then missed hold by 44 ps (74 endpoints).
  From release 1.1 on, the tree stage leaves every cell that drives a clock
  net FIRM (1,757 cells), so later legalization cannot move it and the
  incremental route keeps its nets (commit ebff2c1). Run grt_13, the same
  build with that change, ended global route at +17.2 ps setup (SS) and
  +7.2 ps hold (FF).
- Run final_13 (grt_13 carried to sign-off) gave SIGNOFF PASS (29 passed,
  record written) and every own check but one passing: ``make
  clock-report`` read a core_clk skew of 83.0 ps at FF against the 80 ps
  limit (78.2 ps at SS). Both ends were macros: the strobe and tag macros at
  217 to 223 ps, after the latest register (205.9 ps), and ``g_return[7]``
  at 140.2 ps, before the earliest (149.6 ps). Each macro's leaf buffer had
  been hung on the net of the nearest register leaf, and for the two centre
  macros that net's feeding buffer stood 60 to 69 um away. The macro's
  leaf buffer now hangs on the net of the register leaf whose feeding buffer
  stands nearest the macro (commit b6ce0ff), which put the two centre
  macros 42 and 50 um from theirs. At global route (run grt_14) the macros
  lay within the registers' span at FF (161.3 to 193.9 ps against 156.1 to
  191.0 ps), and the skew over both read 37.9 ps.

A repeatable tree stage
~~~~~~~~~~~~~~~~~~~~~~~

The first clean-checkout run of the release candidate (commit 3ce63ae,
views of run final_14) was stopped after global route. Its databases were
byte-equal to final_14's up to the scan flops, and its tree stage printed
the same report, but its tree database connected 22 scan inputs otherwise
(``u_hazard_table.address``, ``fabric_tag`` and ``u_write_buffer.order_queue``
flops), and its global route then read +28.2 ps setup and -1.9 ps hold at
FF (2 endpoints) against final_14's +25.1 and +9.9 ps, so its views could
not have matched the committed ones.

The cause: the scan reorder of the tree stage read the chains from
``reports/scan_chains.json`` and wrote its new order back to the same file.
A second run of the tree stage in one build folder therefore started from
the first run's order, and the chain order decides ties in the reorder's
nearest-neighbour walk. Final_14's folder had run the tree stage four times
(runs 12 to 14); a clean build runs it once. A first guess, that arrivals
read a few digits apart moved leaves between the reorder's windows, was
tried (arrivals rounded to 0.1 ps) and gave the same 22 differences between
two builds, so it was dropped. The stitch stage now writes the chains also
to ``reports/scan_chains_stitched.json``, which the reorder reads and never
writes (commit d29577e). Run final_15 rebuilt the design from the scan
stitch with that change, and a second build of the same commit in another
folder (run check_15) was compared with it.

Other changes
~~~~~~~~~~~~~

- ``make macro-report MACRO_STAGE=...`` (``flow/macro_report.tcl``) reports
  the macros' clock pins (latency against the core_clk registers, slew) and
  the worst setup and hold into and out of the macros at SS, FF and TT, one
  corner a session. At the global-route stage it routes the saved database
  afresh, so its figures there are of a fresh route, not of the stage's
  incremental one.
- ``scripts/drop_map.py`` draws sign-off's static drop table as a map.
- The functional hand-off SDC names the database by its build-folder path
  (``build/flow/6_final.odb``), so two builds in different folders write the
  same header.

Stage by stage against release 1.0.1
------------------------------------

Release 1.0.1's figures are those of run rebuild_11, whose database was
byte-equal to run clean_11's, timed as it was built (with the edited copy).
Release 1.1's are those of run final_14 and of run final_16, whose
databases are byte-equal to the clean-checkout run clean_16's from
placement to the ECO (below). Setup and hold come from each
stage's own report (``build/flow/reports/<stage>.txt``); the macro figures
come from ``make macro-report`` on the stage's database: placement
parasitics after the tree, a fresh global route of the saved database at
global route (not the stage's incremental route, so the hold there can read
otherwise than the stage's), and the extracted parasitics after the ECO.
Latencies are the midpoint of early and late arrival with the constraints'
5% OCV; the skew is over the registers and the 35 macro clock pins together.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage and figure
     - 1.0.1 (edited copy)
     - 1.1 (kit's model), run final_14
     - 1.1, run final_16 (release)
   * - Tree: setup at SS, hold at FF
     - +28.0, +5.0 ps
     - +30.3, +8.9 ps
     - +30.3, +8.9 ps
   * - Tree: macro clock latency at SS and FF
     - 229.8 to 256.5, 168.3 to 196.8 ps
     - 228.6 to 272.1, 163.8 to 197.6 ps
     - 228.6 to 272.1, 163.8 to 197.6 ps
   * - Tree: core_clk skew at SS and FF
     - 45.4, 35.4 ps
     - 45.3, 35.1 ps
     - 45.3, 35.1 ps
   * - Tree: macro clock slew at TT, worst
     - 19.5 ps
     - 34.9 ps
     - 34.9 ps
   * - Tree: hold into the macros at FF, setup out of them at SS
     - +5.0, +57.2 ps
     - +8.9, +32.4 ps
     - +8.9, +32.4 ps
   * - Global route: setup at SS, hold at FF (stage report)
     - +23.1 ps, -1.7 ps (1 endpoint)
     - +25.1, +9.9 ps
     - +28.2, -1.9 ps (2 endpoints)
   * - Global route: macro clock latency at SS and FF (fresh route)
     - 223.4 to 270.2, 161.0 to 205.0 ps
     - 227.8 to 271.1, 161.3 to 193.9 ps
     - 227.5 to 281.2, 161.0 to 203.1 ps
   * - Global route: core_clk skew at SS and FF (fresh route)
     - 54.0, 51.6 ps
     - 50.4, 37.9 ps
     - 61.3, 48.1 ps
   * - Global route: macro clock slew at TT (fresh route)
     - 21.2 ps
     - 37.3 ps
     - 37.1 ps
   * - Global route: hold into the macros at FF, setup out at SS (fresh route)
     - +1.2, +25.5 ps
     - +7.6, +53.5 ps
     - +1.9, +34.9 ps
   * - Extraction, before the ECO: setup at SS, hold at FF
     - +2.7, +3.9 ps
     - +9.7, +3.4 ps
     - +10.9, +3.7 ps
   * - ECO: setup at SS, hold at FF
     - +19.2, +5.1 ps (swaps for setup and hold)
     - +9.7, +5.1 ps (7 cells to a slower flavour for hold, none for setup)
     - +12.6, +5.3 ps (1 cell to a slower flavour for hold, 1 driver to SLVT for slew, one net split)
   * - After the ECO: macro clock latency at SS and FF
     - 207.7 to 259.1, 149.2 to 197.5 ps
     - 230.3 to 280.0, 168.6 to 205.0 ps
     - 212.0 to 261.1, 148.5 to 187.4 ps
   * - After the ECO: core_clk skew at SS and FF
     - 53.9, 49.7 ps
     - 54.4, 42.8 ps
     - 54.3, 41.7 ps
   * - After the ECO: macro clock slew at TT
     - 19.5 ps
     - 35.4 ps
     - 35.5 ps
   * - After the ECO: hold into the macros at FF, setup out at SS
     - +6.4, +50.1 ps
     - +5.9, +45.7 ps
     - +5.3, +38.7 ps
   * - Sign-off: setup at SS (core), TX output setup at SS and FF
     - +19.2, +4.1, +2.8 ps
     - +9.7, +7.1, +10.1 ps
     - +12.6, +6.9, +12.9 ps
   * - Sign-off: hold at FF, TX output hold at SS
     - +4.9, +7.8 ps
     - +5.1, +9.9 ps
     - +5.3, +8.4 ps
   * - Sign-off: clock slew at TT, worst data slew
     - 34.9, 314.3 ps
     - 35.5, 304.7 ps
     - 34.7, 287.0 ps
   * - Sign-off: static drop, VDD and VSS
     - 1.46%, 1.31%
     - 1.48%, 1.47%
     - 1.48%, 1.47%
   * - Sign-off: power, of which macros (TT, workload)
     - 133.3, 115.1 mW
     - 155.2, 136.6 mW
     - 155.2 mW, macros not split out
   * - Placed standard cells
     - 49,076
     - 49,265
     - 49,230

What moved, and why:

- Final_16 differs from final_14 from the tree's scan order on (the fix of
  commit d29577e, which reconnected 22 scan inputs): its tree figures are
  the same, but global route repaired to +28.2 ps setup and left 2 hold
  endpoints at -1.9 ps (FF), which the detailed route recovered (+3.7 ps
  extracted) and the ECO's swaps raised to +5.3 ps. The fresh route of its
  global-route database reads a wider tree (61.3 ps of skew at SS) than the
  routed one (54.3 ps after the ECO).

- The macro clock pins now load the tree with 25 fF each, so their slew is
  about twice what the edited copy gave (35.4 against 19.5 ps at TT, still
  under the 60 ps limit) and their leaf buffers are the latest sinks of the
  tree (``g_return[6]`` at 280.0 ps at SS). With the two tree changes above,
  the skew over registers and macros is 54.4 ps at SS and 42.8 ps at FF.
- Hold into the macros, the FF hold that binds in both releases, stays at
  +5 to +9 ps at every stage once the tree is frozen.
- Setup at SS ends at +9.7 ps against +19.2 ps. The binding path is still
  the hazard table's (``request_address[47]`` to ``waiting[33]``), which the
  tag RAM's output feeds; global route to extraction lost 15.4 ps (20.4 ps
  in 1.0.1), and the extracted slack stayed over the ECO's 5 ps margin, so
  the ECO swapped nothing for setup.
- Power rises by 21.9 mW, 21.5 mW of it in the macros: the kit's
  clock-pin energy is 1.345 pJ an edge against 0.900 and 1.100.

The static drop
---------------

``scripts/drop_map.py`` on sign-off's VDD voltage table, before (release
1.0.1, run rebuild_11's sign-off) and after (run final_16's sign-off; run
final_14's map read the same worst drop), on
one scale from 0 (black) to 12 mV (white), with the macros outlined:

.. image:: drop_vdd_1.0.1.png
   :alt: Static drop on VDD, release 1.0.1

.. image:: drop_vdd_1.1.png
   :alt: Static drop on VDD, release 1.1 (run final_16)

The worst drop moved from the tag RAM (10.2 mV, 1.46%) to ``g_return[7]``
(10.3 mV, 1.48%), with each register file drawing 7.7 mW in place of 6.4 mW
in sign-off's analysis. Sign-off's table gives one voltage for each macro
supply pin, so the maps show each macro as a point and cannot resolve the
three rails of each register file that the grid now reaches; the rail count of the
grid stage (above) is the evidence that they are connected.

Run final_15 and where release 1.1 stands
-----------------------------------------

Run final_15 is the build of commit d29577e in the working copy, rerun from
the scan stitch (``make gds views picture-final NUM_CORES=8``; stages before
it were byte-equal to a clean build's). A second build of the same commit in
another folder (run check_15, through the tree stage) gave a byte-equal tree
database, where before the fix the two folders had differed in 22 scan
inputs. Final_15's stages: tree +30.3 ps setup (SS) and +8.9 ps hold (FF);
global route +28.2 ps and -1.9 ps (2 endpoints, the same figures as the
stopped clean run); detailed route 0 violations after iteration 4;
extracted +10.9 ps and +3.7 ps; after the ECO +10.9 and +5.2 ps;
``make clock-report`` core_clk 206.4 to 260.5 ps at SS (skew 54.1 ps) and
145.3 to 186.9 ps at FF (41.5 ps).

Its extraction left 12 pins over the 320 ps slew limit, all on one net,
``net6527``: a BUFx10 (SLVT) that drives 40 loads of the hazard table's
address registers, with 60 ps at its output and up to 334.8 ps at the far
loads, so the slew is the wire's. Global route's repair, which aims at 80%
of the limit, had left no pin over the limit by its estimate. The ECO
(threshold swaps only, since rerouting once sent the router over the whole
die) gained a slew step (flow/eco_vt.tcl): the driver of each pin over
its limit goes to the fastest flavour when that lowers the pin's slew
without a hold miss. It changed one driver (12 to 11 pins); the others'
drivers are already SLVT or do not gain. ``signoff run --only
electrical,slack,clocks`` on final_15 (8 threads, its own ``--out``)::

    FAIL  electrical   7 of 13 items passed, 111 s
            fail slew/func/FF: 11 pins over; worst u_hazard_table.address[1045]_reg/D 0.3328 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 111 s
    PASS  clocks       28 of 28 items passed, 452 s
    SIGNOFF FAIL galena_rmp (not signed off): 2 passed; failed: electrical; not run: ...

So run final_15 is not signed off. The miss was not put in
``signoff/pending``: the split below fixed it.

Run final_16: the ECO splits the net
------------------------------------

Why global route read the net low: on final_15's databases, the pins that
extraction put over 250 ps read 1.12 to 1.49 times higher extracted than
in global route's estimate after repair (median 0.95 over all pins above
200 ps, so most nets read lower extracted). The pins of ``net6527`` read
1.36 times higher (244.2 against 332.8 ps); the routed net is 204 um long
on M2 to M7, with its driver at the north-west corner of the loads'
55 x 25 um box. A tighter target at global route would have to reach 208 ps
(35%) to cover 1.49, and 4,950 pins read over 224 ps there; the ECO, which
sees the extracted slew, was chosen instead.

``flow/eco_split.tcl`` (commit 89a63aa) runs in the ECO when pins stay
over their slew limit after the threshold swaps (``ECO_SPLIT = 1``): for
each net that carries one, the loads whose extracted slew is above 75% of
the limit (``ECO_SPLIT_SLEW_FRACTION``) move to a new BUFx6f (SLVT,
``ECO_SPLIT_CELL``) at their centroid, which the net's own driver then
drives. The rest of the ECO's routed branch, as it stood, does the
placement and routing: every other cell is locked while the new one is
legalized, only the nets of new or moved cells lose their wires, and the
router's incremental pass routes them. Run final_16 is that ECO on
final_15's routed database (byte-equal to a clean build's, see below) and
the stages after it (``make eco``, then ``make gds views picture-final
NUM_CORES=8``), on 12 routing threads::

    ECO: before, worst setup 10.9 ps, worst hold 3.7 ps, 12 slew, capacitance or fanout misses
    ECO: slew, 12 pins over their limit, 1 drivers to the fastest flavour
    ECO: hold, 1 cells to a slower flavour
    ECO: after, worst setup 10.9 ps, worst hold 5.2 ps, 11 slew, capacitance or fanout misses
    ECO split: net6527, 27 of its loads over 240.0 ps to eco_split_1 at (98.37, 85.55) um
    ECO split: 1 nets over their slew limit, 1 split
    ECO: 1 cells new, moved, resized or removed; wires of 1 nets destroyed
    ECO: after, worst setup 12.6 ps, worst hold 5.3 ps, 0 slew, capacitance or fanout misses

The router's incremental pass visits the whole die: its violation counts
after iterations 0 to 5 were 161, 102, 102, 2, 2 and 0, and the ECO stage
took 1,100 s (79 s with swaps alone). Setup through the split net rose
(``request_address[40]`` to ``waiting[40]`` is the worst core path at
+12.6 ps, against +10.9 ps for ``request_address[37]`` before).

Sign-off of final_16 (``scripts/signoff_all.sh``, ``NUM_CORES=4``,
41 min while the clean run shared the machine)::

    SIGNOFF PASS galena_rmp: 30 passed; not applicable: frozen, antenna, levels, faults
    own check xcheck: pass
    own check scan: pass
    own check gray: pass
    own check vt: pass
    own check lanes: pass
    own check views: pass
    own check clocks: pass
    every miss is listed in signoff/pending

with setup +12.6 ps at SS, TX output setup +6.9 ps (SS), hold +5.3 ps at FF
(``beat_strobes[12]`` into the strobe register file), worst data slew
287.0 ps (SS, ``_54071_/A``; 277.3 ps at FF on ``address[326]``, a pin that
read 1.49 times its global-route estimate), TT clock slew 34.7 ps, static
drop 1.48% (VDD) and 1.47% (VSS), power 155.2 mW, and ``make
clock-report`` core_clk 206.8 to 261.1 ps at SS (skew 54.3 ps) and 145.7 to
187.4 ps at FF (41.7 ps). The committed views, picture, pin map and lane
table are final_16's.


Run clean_16: the clean-checkout run of commit 89a63aa
------------------------------------------------------

``scripts/release_run.sh 89a63aa`` (a clean clone on an empty build folder,
``make signoff NUM_CORES=8``, detailed routing on 12 threads) ran from
14:10 to 15:58 UTC on the same machine, with final_16's sign-off and the
record run beside it for most of that time. Its summary
(``build/release/summary.txt`` of the clone; the whole of it, with each
check's line, is in ``runs/excerpts/release_1.1.txt``)::

    commit 89a63aa8b9bd4bc1c2b03e4c08a664313c17d18a
    command make signoff NUM_CORES=8 (detailed routing on its own fixed thread count)
    start 2026-12-24T14:10:15Z
    end 2026-12-24T15:57:56Z
    exit 0
    verdict SIGNOFF PASS galena_rmp: 30 passed; not applicable: frozen, antenna, levels, faults
    own check xcheck: pass
    own check scan: pass
    own check gray: pass
    own check vt: pass
    own check lanes: pass
    own check views: pass
    own check clocks: pass
    every miss is listed in signoff/pending

Stage times of clean_16, in seconds (synthesis 26, floorplan to scan flops
58, placement 200, scan chains 20, tree 269, global route 326, detailed
route 1,742, extraction 26, ECO 1,257, TX 171, finishing, extraction,
hand-off and views 411).

Same database twice: clean_16's ``1_synth.v``, ``3_place.odb``,
``4_2_cts.odb``, ``5_1_grt_repair.odb``, ``5_2_route.odb``,
``5_3_eco.odb``, ``6_final.odb``, ``6_final.def``, ``6_final.v``,
``6_final.png``, abstract and both Liberty models are byte-equal to run
final_16's (``5_2_route.spef`` differs only in its ``*DATE`` line), and
the committed views equal clean_16's hand-off views. Its sign-off figures
line, ``make clock-report`` and lane table printed what final_16's did.
So the figures of this page, the README and the integration notes that
name final_16 are release 1.1's.

Record and release runs
-----------------------

``signoff run signoff/galena_rmp.toml --record -j 4`` on final_16's
database (the working copy, whose flow, constraints and views are those of
89a63aa) wrote ``runs/signoff.csv``::

    SIGNOFF PASS galena_rmp: 29 passed; not applicable: frozen, antenna, levels, faults, record

and ``signoff run signoff/galena_rmp.toml --release -j 4`` on the same
database, after the record::

    SIGNOFF PASS galena_rmp: 30 passed; not applicable: frozen, antenna, levels, faults

The two were run on final_16's database rather than on the clone's, to
run beside the clean run; the two databases are byte-equal (above).

DRC windows
-----------

Sign-off's drc check draws 40 of the die's 200 windows of 10 um. On run
final_16's database, ``signoff run --only drc --seed N -j 3`` for N = 1 to
4 (each with its own ``--out``, side by side) all passed (529 to 577 s,
24,913 to 27,021 markers in 14 to 17 rules that stock blocks break too,
which sign-off does not judge). ``scripts/drc_windows.py`` over the
default run and the four seeds: 115 of 200 windows drawn, 50.6% of the
die's area; 85 never drawn, 15 wholly and 40 partly over the 18 macros and
30 clear of them. The lines are in ``runs/excerpts/release_1.1.txt``.
