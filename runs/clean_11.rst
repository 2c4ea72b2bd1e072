Run clean_11: make signoff from a clean checkout
================================================

Run clean_11 is ``scripts/release_run.sh 1f23952``: a clean clone of commit
1f23952 with an empty build folder, then ``make signoff NUM_CORES=8``. It
ended in **SIGNOFF PASS** (30 passed) with every own check passing. It is
the first ``make signoff`` of a clean checkout that passes; release 1.0's
own clean run (``runs/release_1.0.rst``) failed on bookkeeping alone. The
check lines, own checks and stage times are in
``runs/excerpts/clean_11.txt``.

What changed before it
----------------------

A second build of release 1.0's flow had given Liberty models with the same
lines as the committed ones, but with the timing arcs of ``core_rst_n``
(timed against ``core_clk``, ``rx_clk0`` and ``rx_clk1``) in another order,
which sign-off's rebuilt check read as 18 differing entries a model
(``runs/release_1.0.rst``, What was not run).

- Commit 7e20dda: ``flow/views.tcl`` passes each model through
  ``flow/lib_order.tcl``, which sorts every run of consecutive ``timing()``
  groups by related pin, timing type and the group's text, keeps every other
  line in place, and fails when the result is not a permutation of the
  input's lines. ``make test-lib-order`` (in CI) gives it the same arcs in two
  orders (must sort to one file), a changed value (must not) and an
  unbalanced group (must be refused); with the sorting taken out, the first
  case fails (seen).
- Run rebuild_11: ``make gds views NUM_CORES=8`` of 7e20dda in the working
  copy, on an empty build folder (this machine had none), 1 h 26 min to the
  views. Its abstract was byte-equal to the committed one, and its models
  held the same lines as the committed ones and were byte-equal to the
  committed models once those were sorted by ``flow/lib_order.tcl``.
  ``signoff run --only rebuilt`` passed on it after ``make views-commit``;
  the models were committed at 1f23952. The whole sign-off and the own
  checks on that build (``scripts/signoff_all.sh`` with 4 threads) also gave
  SIGNOFF PASS (30 passed) and every own check passing.

The run
-------

Its summary (``build/release/summary.txt`` of the clone):

::

    commit 1f23952a46da046c1cf4b7929c4c520a6f2587f4
    command make signoff NUM_CORES=8 (detailed routing on its own fixed thread count)
    start 2026-12-23T22:43:13Z
    end 2026-12-24T00:10:58Z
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

``signoff/pending`` is empty. The record check compared the run's figures
with ``runs/signoff.csv`` (written from release 1.0's database): all 22
items passed, and of the 20 figures in that file 15 equal the run's
exactly and the other five (cell, core and die area, power, wire length)
differ only below the file's rounding.

Same database twice
-------------------

Runs rebuild_11 (working copy, 7e20dda) and clean_11 (clean clone,
1f23952) were compared file by file: ``6_final.def``, the abstract, both
Liberty models and the netlist are byte-equal; the detailed router's
violation counts after each iteration are the same (20,241, 3,678, 3,118,
91, 0); the functional hand-off SDC differs only in the comment line that
names the database's folder, and the GDS in its header's date. The routed
picture (``6_final.png``) of both runs is byte-equal to the committed
``runs/routed.png`` of release_1.0. Release 1.0's database itself no
longer exists on this machine, so its DEF was not compared; its recorded
sign-off figures (above) and own-check figures (core_clk 206.5 to
260.4 ps at SS, skew 53.9 and 49.7 ps, rx_clk skew 30.1 and 36.6 ps, lane
table, 2,224 arcs within 0.001 ps) are the ones this run printed.

Stage times
-----------

This machine is faster than the one of release_1.0 (placement 318 s
against 595 s, detailed routing 1,795 s against 4,041 s at 12 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis
     - 29
   * - floorplan, macros, pins, power grid, scan flops
     - 66
   * - global placement
     - 318
   * - scan chains
     - 24
   * - clock tree and repair
     - 392
   * - global route and repair
     - 313
   * - detailed route (12 threads)
     - 1,795
   * - extraction, ECO, forwarded clocks and TX rows
     - 301
   * - finish, GDS, extraction at both corners
     - 71
   * - hand-off SDCs, Liberty views, picture
     - 229
   * - sign-off (8 threads) and own checks
     - about 1,720 (23:42:15 to 00:10:58 UTC, from the picture's file time to the run's end)

The release bars on its database
--------------------------------

On the clone's build folder, at 1f23952, after the run:

::

    signoff run signoff/galena_rmp.toml --release -j 8 --out build/signoff/release
    signoff 1.6d: galena_rmp (block, asap7); logs in build/signoff/release
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 104 s
    PASS  ir           2 of 2 items passed, 518 s
    PASS  drc          3 of 3 items passed, 566 s
    PASS  clocks       28 of 28 items passed, 633 s
    PASS  mutants      2 of 2 items passed, 976 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS galena_rmp: 30 passed; not applicable: frozen, antenna, levels, faults

(every check's line is in ``runs/excerpts/clean_11.txt``; the report's
``release`` field is true and nothing was left unrun). The worst slacks are
those of release 1.0: setup +19.2 ps at SS (``request_address[42]`` to
``waiting[20]``), hold +4.9 ps at FF (``scan_in_rx0[1]`` to a lane 0 entry's
scan input), TX output setup +2.8 ps at FF and hold +7.8 ps at SS.

What was not run or not compared
--------------------------------

- Release 1.0's database (run release_1.0) was not at hand, so the
  equality with it rests on the picture, the recorded figures and the
  earlier comparison in ``runs/release_1.0.rst``, not on its DEF.
- Sign-off's DRC samples the die (next section); about 25 of its 200
  windows, most of them over the SRAM macros, were drawn by none of 30
  draws.

Sign-off DRC over more of the die
---------------------------------

Sign-off's drc check runs the kit's deck on a sample of 10 um windows; its
note on this run reads "the deck ran on 40 of the die's 200 windows; --seed
draws others". On the clone's build folder at 1f23952, ``signoff run
--only drc --seed N -j 3`` was run for N = 1 to 29 (five at a time, each
with its own ``--out``): every one passed (3 of 3 items, 0 violations;
between 24,000 and 25,500 markers in the 14 to 16 rules that stock blocks
break, which it does not judge). ``scripts/drc_windows.py`` places each
draw's window clips in the die's grid:

::

    after 1 runs 40 of 200 windows drawn, 18.4% of the die's area
    after 5 runs 117 of 200 windows drawn, 51.6% of the die's area
    after 30 runs 175 of 200 windows drawn, 72.9% of the die's area
    never drawn: 25 windows; 14 wholly and 8 partly over the 18 macros, 3 clear of them

(the area counts each clip's clipped shapes shrunk by the clip's margin, so
it reads low; the window count places each clip by the centre of those
shapes, so a clip with shapes on one side may be counted in its
neighbour). The windows that no draw reached lie over the register files
and the tag RAM, whose layout sign-off's DRC does not have (they are black
boxes there), and three at the north-east corner. The routing over the
macros in those windows was checked only by the detailed router's own
rule check (0 violations), not by the deck.
