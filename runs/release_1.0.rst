Galena-RMP release 1.0
======================

Release 1.0 of galena_rmp is the database built by run release_1.0. This
record gives the run's verdict line, the project's own checks and the stage
times, and the two sign-off runs on its database that followed. The stage
records are in ``runs/closure_10.rst`` and the excerpts in
``runs/excerpts/release_1.0.txt``.

The run
-------

``scripts/release_run.sh 44f1444``: a clean clone of commit 44f1444 beside
the working copy, with an empty build folder, then ``make signoff
NUM_CORES=8``. Its summary (``build/release/summary.txt`` of the clone):

::

    commit 44f144404379bf7873d059567239621dcc776116
    command make signoff NUM_CORES=8 (detailed routing on its own fixed thread count)
    start 2026-12-23T16:03:07Z
    end 2026-12-23T18:41:30Z
    exit 2
    verdict SIGNOFF FAIL galena_rmp (not signed off): 26 passed; failed: slack, clocks, rebuilt; open: record; not applicable: frozen, antenna, levels, faults
    own check xcheck: pass
    own check scan: pass
    own check gray: pass
    own check vt: pass
    own check lanes: pass
    own check views: pass
    own check clocks: pass
    failed: signoff

Stage times (``build/flow/logs/times.txt``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis
     - 53
   * - floorplan, macros, pins, power grid, scan flops
     - 107
   * - global placement
     - 595
   * - scan chains
     - 44
   * - clock tree and repair
     - 727
   * - global route and repair
     - 477
   * - detailed route (12 threads)
     - 4,041
   * - extraction, ECO, forwarded clocks and TX rows
     - 368
   * - finish, GDS, extraction at both corners
     - 83
   * - hand-off SDCs, Liberty views, picture
     - 283
   * - sign-off and own checks
     - about 2,700 (17:56 to 18:41 UTC, from the picture's file time to the run's end)

The verdict failed on three checks, none of them a miss of the design:

- slack and clocks: every item passed, and each failed only on its pending
  row, under which nothing failed any more ("nothing fails under the pending
  row ...: remove the row");
- rebuilt: the committed views were final_9's, and the views that this run
  built differ from them (3,693 entries of the slow model and 3,633 of the
  fast one).

Every other check passed, the record was open (no ``runs/signoff.csv``
yet), and every own check passed.

Sign-off of the release database
--------------------------------

The run's views were committed, and the three pending rows (slack, clocks,
record) removed, at commit fddb0b6. On the release run's build folder, at
that commit:

::

    signoff run signoff/galena_rmp.toml --record -j 8
    ...
    PASS  rebuilt      3 of 3 items passed, 2 s
    ...
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS galena_rmp: 29 passed; not applicable: frozen, antenna, levels, faults, record

``runs/signoff.csv`` was committed at cb0d161, and at that commit, on the
same build folder:

::

    signoff run signoff/galena_rmp.toml --release -j 8
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  slack        42 of 42 items passed, 235 s
    PASS  clocks       28 of 28 items passed, 1000 s
    PASS  ir           2 of 2 items passed, 1180 s
    PASS  drc          3 of 3 items passed, 1190 s
    PASS  mutants      2 of 2 items passed, 1645 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS galena_rmp: 30 passed; not applicable: frozen, antenna, levels, faults

(every check's line is in ``runs/excerpts/release_1.0.txt``; the report's
``release`` field is true and nothing was left unrun). The own checks are
those of the release run above; they read only the build folder, which the
two sign-off runs did not change.

What was not run
----------------

A ``make signoff`` from a clean checkout of cb0d161, the commit that holds
the release's views, empty pending list and record, has not been run. The
views, the pending list and the record are read only by sign-off, not by any
stage of the flow. A second build of the same flow in the working copy
(``make grt NUM_CORES=4``, then ``make views NUM_CORES=4``, the flow of
44f1444) gave:

- tree and global-route reports equal to the release run's to the last
  digit, the same violation counts in every detailed-routing iteration, and
  a ``6_final.def`` byte for byte equal to the release's;
- an abstract (``galena_rmp.lef``) equal to the committed one;
- Liberty models with the same lines as the committed ones, but with the
  timing arcs of ``core_rst_n`` (a reset input timed against ``core_clk``,
  ``rx_clk0`` and ``rx_clk1``) in another order. ``signoff run --only
  rebuilt`` on that build fails: 18 entries of each model differ, all of
  them those arcs' related pins and values.

So a clean-checkout run of cb0d161 is expected to rebuild the same
database and to fail the rebuilt check on that order alone, until
``flow/views.tcl`` writes the arcs of a pin in a fixed order. That change
is not made.
