Release 1.4: the mended issue select from one clean-checkout run
================================================================

Release 1.4 is the design of release 1.3 (the issue unit's mark with its
own rotation pointer, the core inset 1.62 um in the fixed die) built in one
run from a clean checkout and signed off on that database. This page gives
the one flow change, the run (clean_21), its sign-off, how it compares with
release 1.3's run clean_20, and what was not run. Lines copied from the
run's logs are in ``runs/excerpts/release_1.4.txt``.

The flow change
---------------

Commit 5f6c569 takes the TX hop script out of the build. In release 1.3 it
was still sourced by the ECO and applied nothing (``ECO_TX_HOP = 0``); it
now lies in ``eco/eco_tx_hop.tcl``, unchanged, and runs at commit 1b0bb33
(release 1.2), whose ECO sources it. The ECO script and the ECO stage's
stamp no longer read the three ``ECO_TX_HOP`` settings. The ECO's other
branches are unchanged, so the same database was expected, and the run
below gave it.

Run clean_21
------------

Run clean_21 is ``scripts/release_run.sh 5f6c569``: a clean clone beside
the working copy, an empty build folder, and ``make signoff NUM_CORES=8``
(12 routing threads), which builds every stage from the sources, runs
``signoff run signoff/galena_rmp.toml -j 8`` and then every own check. No
build folder of an earlier run was on the machine. It ran from 12:47:37 to
14:22:16 UTC on 2026-12-25 (1 h 35 min) and ended::

    verdict SIGNOFF PASS galena_rmp: 30 passed; not applicable: frozen, antenna, levels, faults
    own check xcheck: pass
    own check scan: pass
    own check gray: pass
    own check vt: pass
    own check lanes: pass
    own check views: pass
    own check clocks: pass
    every miss is listed in signoff/pending

``signoff/pending`` is empty, so nothing was listed. The record check of
that run compared its figures with ``runs/signoff.csv`` of run clean_20 and
passed.

.. list-table:: Stages of run clean_21
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - synthesis
     - 35
     - 43,260 cells (43,278 with the macros), 9,059 flip-flops, 9,914.6 um2
   * - floorplan to scan flops
     - 75
     - start utilization 53.86%; 645 of 645 macro supply rails reached
   * - placement
     - 329
     - 45,508 cells; core_clk -1.9 ps with ideal clocks
   * - scan chains, tree
     - 27, 272
     - setup -3.0 ps (SS), hold +9.9 ps (FF); 3,146 hold buffers
   * - global route
     - 364
     - 0 overflow; setup -4.6 ps after repair (``fab_rsp_ready`` to
       ``u_read_buffer.pick_slot[0]``, one endpoint), hold +9.7 ps
   * - detailed route
     - 1,714
     - 0 violations at the end (20,700, 3,782, 2,937, 50, 1 and 0 after
       iterations 0 to 5)
   * - extraction
     - 31
     - setup -14.7 ps at SS on 31 endpoints, hold +3.1 ps at FF
   * - ECO
     - 77
     - threshold swaps only: 4 cells faster, 2 slower; setup +2.2 ps,
       hold +5.2 ps
   * - TX step
     - 133 + 2 + 66 + 47
     - ``tx_data0[1]``'s register to SLVT (-16.9 ps at SS before), two of
       lane 1's at +0.1 ps; worst TX slack +4.3 and +5.4 ps at SS, +18.5
       and +2.3 ps at FF
   * - finishing, GDS, extraction
     - 10 + 11 + 31 + 29
     -
   * - hand-off, views, picture
     - 102 + 71, 37 + 34, 4
     -

Against run clean_20
--------------------

Every stage figure above equals clean_20's (``runs/release_1.3.rst`` and
the rows of both runs in ``runs/runs.csv``). Of the generated files, the
two Liberty models and the abstract equal the committed ones (clean_20's)
byte for byte, as do the routed picture (``runs/routed.png``) and the map
of sign-off's VDD drop table (``runs/drop_vdd_1.3.png``). The pin map and
the lane table differ only in the run and commit that they name. The
record run below rewrote ``runs/signoff.csv`` with the same bytes.

The stage times are shorter than clean_20's (detailed route 1,714 s
against 3,102 s) on another machine of the same kind; the thread counts
were the same.

Sign-off
--------

``signoff run signoff/galena_rmp.toml --record -j 12`` (own ``--out``) on
the database of run clean_21, in the clone::

    SIGNOFF PASS galena_rmp: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures: core setup +2.1 ps at SS (``fab_rsp_ready`` to
``u_read_buffer.pick_slot[0]``); hold +5.2 ps at FF
(``u_write_buffer.beat_strobes[16]`` to the strobe macro's
``wdata_in[48]``) and +22.0 ps at SS; TX output setup +5.4, +5.1 and +2.3
ps at SS, TT and FF, output hold +4.3 ps at SS; worst data slew 301.8 ps at
SS (``_48067_/B2``); clock slew 48.8 ps at TT; static drop 1.58% on VDD
(11.1 mV at ``u_read_buffer.g_return[1]``) and 1.57% on VSS; 156.4 mW at TT
on the workload run, of which the 18 macros take 136.6 mW (its macro power
figure: 82.6 mW of Liberty power in its per-instance table and 3 mW
each); signal wire 546,392 um; bench 598.5 and 597.8 cycles per 100 lines, round trip 142.6
cycles; mutants 27 of 30 and 18 of 20; coverage 99.87% and 99.41%.

``signoff run signoff/galena_rmp.toml --release -j 8`` (own ``--out``) on
the same database, with ``runs/signoff.csv`` as the record run left it,
took 1,288 s (the record run 967 s)::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS galena_rmp: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks of the release run (above) gave::

    SLVT share: 5.8% of standard cells, 5.1% of all cells (limit 32%)
    Utilization at start: 53.86% from build/flow/reports/floorplan.json (limits 53.5 to 54.5%)

core_clk insertion 215.4 to 269.8 ps at SS (skew 54.5 ps) and 151.4 to
200.5 ps at FF (49.1 ps); rx_clk skew 27.8 and 43.1 ps; Gray buses at most
121.8 ps, spread 29.7 ps; TX lanes -47.7 to +46.6 ps at SS; RX setup 640.7
ps, hold 35.6 ps; 2,224 arcs a corner within 0.002 ps; 13 scan chains, 0
misses; 56,720 reset checks, 0 unknown.

Models and landing test
-----------------------

At commit 5f6c569, ``make model`` passed (link model 17,188,610 states in
49.3 s, pipeline model 8,632,512 states in 163.7 s, the reference model's
20 seeds), and ``make model-bugs`` caught all ten Murphi variants and the
reference model's broken variant. ``.ci/run`` on a clean clone with an
empty home folder passed its six steps at commit 5f6c569 (796 s) and at
commit 220cf54, the first with this record (849 s).

Not run
-------

Seeds 1 to 24 of sign-off's DRC (``signoff run --only drc --seed N -j 3``,
own ``--out`` each, 613 to 774 s a seed) passed on the same database. With
the default draw they drew 171 of the 200 windows (72.3% of the die's
area, ``scripts/drc_windows.py``); the other 29 (4 wholly and 23 partly
over the macros, 2 clear of them) were not checked. Seeds 15 to 24 added
4 windows to the 167 of seeds 1 to 14. Seeds 1 and 2 drew the
same windows as on run clean_20.
The markers that the rerouting ECO left at the clock trunks in release 1.3's
run eco_20b were not traced further; this release's ECO reroutes nothing.
