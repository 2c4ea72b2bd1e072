Input hold at FF and the last TT clock pins (run 10, the release run)
=====================================================================

Run final_9 (``runs/closure_9.rst``) left two sign-off misses besides the
record: hold at FF, -13.7 ps at nine input-port endpoints
(``fab_wdata_strb[24]`` to ``u_write_buffer.beat_strobes[24]_reg/D``, in both
modes), and clock slew at TT, 78.2 ps against 60 ps on 10 of 9,004 clock
pins (``u_hazard_table.done_entry[4]_reg/CLK``). This record finds the cause
of each on final_9's routed database, states the fix that went into the
flow, and gives the results of the release run, which is the first run of
the changed flow (commit 44f1444, ``scripts/release_run.sh``).

Input hold at FF: the port reference picked without wires
----------------------------------------------------------

The flow's ECO, which times both corners in one session, read the worst
hold at FF as +3.4 ps on final_9; sign-off, one corner a session, read
-13.7 ps on the same path. We timed ``6_final.odb`` with its SPEF in own
sessions (OpenROAD, func SDC):

.. list-table::
   :header-rows: 1

   * - session
     - reference register of the core_clk port budgets
     - its arrival at FF (ps)
     - hold at FF, ``fab_wdata_strb[24]`` (ps)
   * - both corners, SDC read before the SPEF (as the ECO did)
     - ``u_hazard_table.address[1710]_reg/CLK``
     - 195.8
     - +15.3
   * - fast corner alone, SDC read before the SPEF
     - (nearest the FF mean)
     - 172.4
     - -8.1
   * - both corners, SPEF read before the SDC
     - (nearest the mean at both corners)
     - 
     - -12.9
   * - sign-off (FF alone, SPEF first)
     - ``u_hazard_table.address[1928]_reg/CLK``
     - 166.9
     - -13.7

The port budgets count from the register nearest the mean clock arrival,
which the sign-off helper picks while the SDC is read (``at_mean_arrival``
in the SDC). Read before any parasitics, the arrivals that it compares have
no wire delay, and the register it picks lay 29 ps after sign-off's at the
fast corner: every input path read 29 ps better for hold than sign-off reads
it, so neither the hold repair at global route nor the ECO saw these nine
endpoints. The same order stood in ``flow/grt.tcl`` (SDC first, wires
estimated only after global route). The clock tree stage already estimated
placement wires before it read the SDC again after the tree.

Fix (commit 44f1444): the ECO reads the routed SPEF before the SDC, and the
global-route stage estimates the placement's wires before it reads the SDC,
so that the reference is picked with wires in place. With the SPEF first,
the both-corner session reads -12.9 ps against sign-off's -13.7 ps (table
above). The remaining 0.8 ps is the difference between the register nearest
the mean at both corners and the one nearest the FF mean alone; the hold
margin of repair (10 ps at the tree and at global route, 5 ps in the ECO)
covers it.

A first attempt, widening each port budget in the SDC by the reference
register's distance from the mean at either corner, measured that distance
as 0.3 ps: it was measured with the same wireless arrivals, so it was
dropped and not committed.

TT clock slew: a leaf buffer 52 um from its registers
-----------------------------------------------------

All ten pins over 60 ps hang on one net, ``clknet_3_2_0_clock_ne_net``
(final_9, TT libraries, its SPEF, own script):

- its driver, ``clkbuf_3_2_0_clock_ne_net`` (BUFx16f, SLVT), stands at
  (146.8, 33.2) um, and its ten registers at (114 to 121, 54 to 59) um:
  about 52 um away;
- the driver's output slew is 13.7 ps, and 72.7 to 78.2 ps at the ten
  clock pins, so the wire makes the slew.

The tree builder places a leaf at the centre of its first cluster. The
split that follows the builder (``split_clock_leaves``, run 9) moves the
leaf's far registers onto sibling buffers placed at their own centres, but
it left the original buffer where it stood, now far from the registers it
kept.

Fix (commit 44f1444): a leaf buffer that drives registers alone and stands
more than ``CLOCK_LEAF_MOVE_UM`` = 15 um from the centre of the registers it
keeps moves to that centre before legalisation; the tree stage logs the
count (FLW-066).

Release run
-----------

``scripts/release_run.sh 44f1444``: a clean clone with an empty build
folder, ``make signoff NUM_CORES=8`` (detailed routing on its fixed 12
threads), 16:03 to 18:41 UTC, 2 h 38 min. Its stages are rows cts_10 to
eco_10 and release_1.0 of ``runs/runs.csv``; excerpts in
``runs/excerpts/release_1.0.txt``. A second build of the same commit
(``make grt NUM_CORES=4`` in the working copy, started at the same time)
gave the same tree and global-route reports to the last digit.

The tree stage's log (FLW-066): 15 leaves moved, each more than 15 um from
the centre of its registers. On the tree databases, the largest distance
from a register leaf's driver to one of its registers fell from 66.2 um
(run 9, ``clkbuf_3_5_0_clock_ne_net``) to 36.2 um, and the 36 um are macro
leaf buffers whose loads are a macro's pins (own script on ``4_2_cts.odb``).

.. list-table::
   :header-rows: 1

   * - Figure
     - final_9
     - release_1.0
   * - setup at SS after global-route repair
     - -2.2 ps
     - +23.1 ps
   * - setup at SS, extracted, before the ECO
     - +1.7 ps
     - +2.7 ps
   * - setup at SS, sign-off
     - +8.3 ps
     - +19.2 ps
   * - hold at FF, sign-off
     - -13.7 ps (9 input ports)
     - +4.9 ps
   * - clock slew at TT, sign-off
     - 78.2 ps, 10 pins over 60 ps
     - 34.9 ps, none over
   * - core_clk skew (own clock report), SS / FF
     - 63.8 / 57.2 ps
     - 53.9 / 49.7 ps
   * - core_clk latest register, SS
     - 285.2 ps
     - 260.4 ps
   * - TX spread at SS, lane 0 / lane 1
     - -31.2..36.1 / -45.0..43.7 ps
     - -36.3..32.7 / -44.2..47.9 ps
   * - hold buffers inserted after the tree (RSZ-0032)
     - 3,178
     - 3,290
   * - cells after global route
     - 48,926
     - 49,076
   * - detailed route
     - 71 min, 0 violations after iteration 6
     - 67 min, 0 violations after iteration 4
   * - stage times: tree, global route
     - 777 s, 795 s
     - 727 s, 477 s

Global route's hold repair found 221 endpoints under its margin at its
start (worst -38.9 ps, a register file's write data input; run 9's count
was not kept). With the reference picked with wires, the input ports' hold
is among what it sees, and none of the nine ports of final_9 misses at
sign-off. One endpoint stayed at
-1.7 ps at global route; extracted, the worst hold at FF read +3.9 ps in
the ECO, which swapped 2 cells for setup and 6 for hold (+19.2 ps, +5.1 ps).

The release run's own sign-off gave SIGNOFF FAIL, with every timing and
clock item passing: slack and clocks failed only on their pending rows,
under which nothing failed any more ("remove the row"), and rebuilt failed
because the committed views were still final_9's (3,693 and 3,633 Liberty
entries differ, first the input capacitance of ``apb_penable``). Every own
check passed (xcheck, scan, gray, vt, lanes, views, clocks).

The run's views were then committed and the pending rows removed
(fddb0b6). On the same build folder, ``signoff run --record`` gave SIGNOFF
PASS (29 passed, record written), and after the record was committed
(cb0d161), ``signoff run --release`` gave SIGNOFF PASS (30 passed). The
release record is ``runs/release_1.0.rst``.

The TX exceptions' assertion
----------------------------

Sign-off's exceptions check passes and notes that the two multicycle paths
to the TX data ports (``set_multicycle_path -setup 0`` and ``-hold -1`` in
the functional SDC) are not proved by it and need the project's proof or
assertion. After the release, the testbench gained that assertion: outside
core reset, no TX data bit may change within a quarter of a core cycle of a
rising edge of its lane's forwarded clock, before or after it, which is the
same-edge relation that the exceptions assume.

- Bad input: with the forwarded clock's inverter replaced by a buffer in a
  scratch copy of ``rtl/rmp_clock_forward.sv``, the bench (built with
  sign-off's Verilator command line) fails ``+test=lanes +seed=6`` at once:
  ``ERROR 78.204 ns, cycle 67: tx_data0 changes 0.000 ns after a rising edge
  of tx_fclk0, not near its falling edge``.
- Good input: all twelve runs of the bench pass with the assertion (same
  build, same command lines as sign-off's bench check).

This was added after the release sign-off, so the release's bench,
gate-level simulation and mutant figures come from the bench without it.
