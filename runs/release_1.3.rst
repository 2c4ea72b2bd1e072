Release 1.3: the mended issue select at 54% inside the fixed outline
====================================================================

Release 1.3 is the RTL of release 1.2 (the issue unit's mark with its own
rotation pointer) laid out again in a larger core inside the same die. This
page gives why the core changed, the run from a clean clone (clean_20), the
ECO changes that the run needed, its sign-off and what was not run.

Start utilization
-----------------

Release 1.2 started at 54.78% (run final_19): the mend added 174 um2 of
synthesized cells, and the die stays at 197.64 x 98.82 um, which the
locked die-area goal fixes. Its own check failed::

    Utilization at start: 54.78% from build/flow/reports/floorplan.json (limits 53.5 to 54.5%)
    vt_util: FAIL (utilization at start)

Neither target moves, so the core does. It was inset 2.16 um (eight rows)
on every side for the pins, and the pins reach only 0.192 um into the die.
At six rows (1.62 um) the core is 194.40 x 95.58 um, 18,581 um2 against
18,269, and the same netlist starts at 53.86%::

    {"die_um": [197.640, 98.820], "core_area_um2": 18580.75, "cell_area_um2": 5940.85, "macro_area_um2": 4067.14, "cells": 43260, "utilization": 0.5386}

The inset stays a whole number of row pairs, so the rows keep their
alignment with the M2 tracks, and the macro field's foot (snapped to 2.16
um) still lies at y = 25.92 on an even row. Seven rows (1.89 um) would give
54.32% but shift the rows against the tracks by half a pitch, and five rows
53.41%, under the check's range. The macro script sizes the
centre column from the logic area over the core height, so the column
narrowed from 61.78 to 61.34 um and the channels widened from 10.77 to
11.03 um. Every macro moved by less than 0.4 um.

Run clean_20
------------

Run clean_20 is ``scripts/release_run.sh`` on commit f7ef988: a clean clone
beside the working copy, an empty build folder, ``make signoff
NUM_CORES=8`` with 12 routing threads. It was built to the detailed route
there, and the ECO then took three tries (eco_20a, eco_20b and eco_20 in the
run table), each after a change to the ECO's script or settings. For each,
``make`` found every stage up to the detailed route current by its stamps
and reran extraction, the ECO and everything after it.

.. list-table:: Stages of run clean_20
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - synthesis
     - 69
     - 43,260 cells (43,278 with the macros), 9,059 flip-flops, 9,914.6 um2
   * - floorplan to scan flops
     - 133
     - start utilization 53.86%; centre column 61.34 um, channels 11.03 um
   * - placement
     - 657
     - 45,508 cells; core_clk -1.9 ps with ideal clocks
   * - scan chains, tree
     - 40, 544
     - setup -3.0 ps (SS), hold +9.9 ps (FF); 3,146 hold buffers
   * - global route
     - 640
     - 0 overflow; setup -4.6 ps after repair (``fab_rsp_ready`` to
       ``u_read_buffer.pick_slot[0]``, one endpoint), hold +9.7 ps
   * - detailed route
     - 3,102
     - 0 violations at the end (20,700, 3,782, 2,937, 50, 1 and 0 after
       iterations 0 to 5)
   * - extraction
     - 34
     - setup -14.7 ps at SS on 31 endpoints
       (``u_hazard_table.waiting[35]``), hold +3.1 ps at FF

The first ECO (eco_20a: threshold swaps on the failing paths, slowest
stages first) mended the hazard table's endpoints with two swaps, and two
hold swaps brought hold to +5.2 ps, but one endpoint stayed, so it was
stopped in its route::

    ECO: before, worst setup -14.7 ps, worst hold 3.1 ps, 0 slew, capacitance or fanout misses
    ECO: setup, 2 cells to a faster flavour
    ECO: after, worst setup -2.7 ps, worst hold 5.2 ps, 0 slew, capacitance or fanout misses

That path runs from ``fab_rsp_ready`` (530 ps of the fabric's budget)
through the read buffer's slot pick, a chain of OR4 and OR5 gates, to
``u_read_buffer.pick_slot[0]``. Every gate on it was already SLVT, so no
swap on the path could help, but its register was LVT. In an SLVT register
the setup time is shorter, and in a scratch session on the routed database
the swap took the endpoint from -2.7 to +2.1 ps, with its own hold at 63.3
ps and the hold of the paths it launches at 21.4 ps. The ECO now tries the
capturing register of each endpoint that stays under its margin after the
path's own swaps, and keeps the swap on the same conditions as the others
(commit 423dbe0, in the same clone: eco_20b)::

    ECO: setup, 4 cells to a faster flavour
    ECO: hold, 2 cells to a slower flavour
    ECO: after, worst setup 2.2 ps, worst hold 5.2 ps, 0 slew, capacitance or fanout misses

Two TX output registers also drove a scan input over 10 um away, so the ECO
moved those loads onto buffers at the registers and rerouted::

    ECO TX hop: tx_data0\[13\]_reg, 1 far loads (u_rx_lane0.u_write_pointer_sync.stage\[4\]_reg/SI) to eco_tx_hop_1
    ECO TX hop: tx_data0\[1\]_reg, 1 far loads (u_tx_packer.write_address\[15\]_reg/SI) to eco_tx_hop_2

The router stopped once on a pin without an access point (DRT-1231,
``u_write_buffer.order_queue[29][3]_reg/SE``), took 90 nets around it
again, and then ended ten iterations with 109 spacing markers, every one
between a clock trunk net and a supply or signal wire on M1 or M2::

    violation type: Metal Spacing
        srcs: net:clock_pclk_gates_net net:VDD
        bbox = (3.7660, 2.4390) - (3.8030, 2.4660) on Layer M2

The routed database had none. Of the 109 markers, 95 lie over a BUFx16f
and 5 over a BUFx24 of the clock tree, at the trunk nets' pins beside the
row rails, and none over a new cell. Release 1.2's ECO ended with 0 markers
after four hop buffers. The flow's target is no marker at the end of the
ECO's route, so this database was not taken further and was not run through
sign-off, whose routing check holds nets with a non-default rule to the
LEF's spacing only (a note of its routing check on run clean_20).

Without the hop buffers (eco_20) the far loads stay, and the TX step's row
pass has to take their delay. Measured on the routed database (one corner a session),
``tx_data0[1]`` missed output setup by 16.9 ps at SS and lane 1 by 2.4 ps
at FF. Commit 224c7f4 sets ``ECO_TX_HOP = 0``, so the ECO is threshold swaps
alone and leaves the routing as the router ended it, and the TX step made
the register of ``tx_data0[1]`` SLVT::

    lane 0  tx_data0[1] setup  -16.9 ps  SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL
    lane 0  worst TX slack at SS 4.3 ps after 1 swaps
    lane 1  tx_data1[63] setup    0.1 ps  SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL
    lane 1  tx_data1[9] setup    0.1 ps  SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL
    lane 1  worst TX slack at SS 5.4 ps after 2 swaps
    lane 0  worst TX slack at FF 18.5 ps after 0 swaps
    lane 1  worst TX slack at FF 2.3 ps after 0 swaps

That run went on in a copy of the clean clone's build folder, at commit
224c7f4, from the ECO on (``make gds views picture-final NUM_CORES=8``).
Its stage times from the ECO on, in seconds: extraction 62, ECO 181, TX
292 + 4 + 112 + 83 (measure, apply, SS and FF passes), finishing, GDS and
extraction 16 + 21 + 76 + 84, hand-off 259 + 179, views 87 + 82. The
routed ECO of eco_20b took 3,699 s with its two router rounds.

Sign-off
--------

``signoff run signoff/galena_rmp.toml --record -j 8`` (own ``--out``) on
that database, after ``make views-commit`` had brought its views into the
tree (commit 34af911), wrote ``runs/signoff.csv``::

    SIGNOFF PASS galena_rmp: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Releases 1.2 and 1.3 at sign-off
   :header-rows: 1

   * - Figure
     - final_19 (1.2)
     - clean_20 (1.3)
   * - utilization at start
     - 54.78%
     - 53.86%
   * - core setup at SS
     - +15.8 ps
     - +2.1 ps (``fab_rsp_ready`` to ``pick_slot[0]``)
   * - hold at FF
     - +5.2 ps
     - +5.2 ps (into the strobe macro's ``wdata_in[48]``)
   * - TX output setup at SS, TT, FF
     - +11.0, +6.3, +2.2 ps
     - +5.4, +5.1, +2.3 ps
   * - TX output hold at SS
     - +2.6 ps
     - +4.3 ps
   * - worst data slew at SS
     - 318.6 ps
     - 301.8 ps
   * - clock slew at TT
     - 39.5 ps
     - 48.8 ps
   * - static drop VDD, VSS
     - 1.64%, 1.57%
     - 1.58%, 1.57%
   * - power at TT
     - 155.5 mW
     - 156.4 mW
   * - signal wire length
     - 543,972 um
     - 546,392 um
   * - placed cells
     - 50,273
     - 51,044

The mutants (27 of 30, 18 of 20), coverage (99.87% and 99.41%) and the
bench's figures (598.5 and 597.8 cycles per 100 lines, round trip 142.6)
came out as in release 1.2, whose RTL and bench are unchanged. Sign-off's DRC drew its
default 40 windows and passed; the routing check noted that nets with a
non-default rule were held to the LEF's spacing.

The own checks, run on the same database beside the record run (``make
check-xcheck``, ``check-scan``, ``check-gray``, ``check-vt``,
``check-lanes``, ``check-views`` and ``make clock-report``), all passed::

    SLVT share: 5.8% of standard cells, 5.1% of all cells (limit 32%)
    Utilization at start: 53.86% from build/flow/reports/floorplan.json (limits 53.5 to 54.5%)
    vt_util: PASS

core_clk insertion 215.4 to 269.8 ps at SS (skew 54.5 ps) and 151.4 to
200.5 ps at FF (49.1 ps); rx_clk skew 27.8 and 43.1 ps; Gray buses at most
121.8 ps, spread 29.7 ps; TX lanes -47.7 to +46.6 ps at SS; RX setup 640.7
ps, hold 35.6 ps; 2,224 arcs a corner within 0.002 ps; 13 scan chains, 0
misses; 56,720 reset checks, 0 unknown. ``signoff/pending`` was then
emptied (commit 77a6b99).

``signoff run signoff/galena_rmp.toml --release -j 12`` (own ``--out``) on
the same database, with the new ``runs/signoff.csv`` in the tree (commit
77a6b99)::

    SIGNOFF PASS galena_rmp: 30 passed; not applicable: frozen, antenna, levels, faults

It took 1,486 s; its DRC drew the same default windows.

The pipeline model
------------------

The pipeline model (``model/pipeline.m``) still took its mark from the
issue pointer. It now follows plan rule 6 (commit a6e83ff), with limits of
0 to 2. The first run of it failed the starvation bound of 1: a mark
dropped by a limit of 0 let the entry that it had held be overtaken again
once the limit rose. A limit of 0 now restarts the counts of its group's
entries, and ``make model`` passed at 8,632,512 states in 227 s. A copy
with the old pointer passed as well, at the same number of states, although
a check added to a scratch copy showed the two pointers choosing
differently, so the old pointer is not among the broken variants.
``make model-bugs`` caught all ten variants.

Not run
-------

Seeds 1 and 2 of sign-off's DRC (``signoff run --only drc --seed N``, own
``--out`` each) passed on the same database; with the default draw they
drew 85 of the 200 windows (38.1% of the die's area, ``scripts/drc_windows.py``),
and the other 115 were not checked. A single uninterrupted
clean-checkout run of the final commit was not made: clean_20's stages up to
the detailed route come from a clean clone of f7ef988, and the ECO and the
stages after it from a copy of that build folder at commit 224c7f4. At
commit 12a1da7, ``make gds views picture-final NUM_CORES=8`` in that folder
found every stage current and ran nothing. The routed ECO's markers (eco_20b) were not traced to
their cause; a copy of the ECO that restores the global-route fill instead
of refilling the rows was started and stopped unfinished.
