Clock tree by location (run 9, to global route)
===============================================

Run final_8 left one class of sign-off miss open: the clock slew at TT
(193.6 ps against 60, 386 of 9,004 clock pins), and with it the own clock
report's core_clk skew (111.8 ps at SS against 80) and insertion (389.5 ps
against 350). This record is the third attempt at that class. It changes
only the clock-tree stage (``flow/cts.tcl``, ``flow/clock_gates.tcl`` and the
clock settings in ``flow/post.mk``); every stage before it is run 8's. Run 9
was built with ``make grt NUM_CORES=8`` on run 8's stitched database and
judged at the tree and at global route, then routed and signed off (run
final_9, below).

Where the clock went in final_8
-------------------------------

We traced the latest core_clk sink of final_8 back to the root at SS with
its extracted parasitics (an own script on ``6_final.odb`` and
``6_final_slow.spef``):

.. list-table::
   :header-rows: 1

   * - Pin
     - arrival at SS (ps)
     - slew (ps)
   * - ``clock_centre/A`` (end of the trunk from the west pin)
     - 64.7
     - 105.9
   * - ``clock_se_gates/A`` (a quadrant's gate tap, one of eleven loads of
       ``clock_centre``)
     - 141.7
     - 112.3
   * - ``u_hazard_table.g_entry[6].u_entry_gate.u_icg/CLK``
     - 255.8
     - 107.4
   * - three levels of the entry's own subtree, then the leaf buffer's output
     - 360.8
     -
   * - ``u_hazard_table.g_entry[6].entry_predecessor[5]_reg/CLK``
     - 421.3
     - 182.2

Three causes show:

- A hazard entry's 68 registers lie over 63 to 122 um by 53 to 92 um of the
  die (run 8's stitched database, all 48 entries), since each register sits
  beside its bit of the compare and read-out logic. The tree builder gave
  each entry's gate a subtree of three levels whose leaves still spanned tens
  of micrometres: 60 ps of leaf wire on the path above, and 105 ps of the
  entry's own subtree after the gate.
- One BUFx24 at the centre drove all eleven quadrant taps and large gates,
  with 106 to 128 ps of slew at their inputs at SS.
- The macro clock pins hung on the nearest register leaf, at the far end of
  its wire: 108 to 115 ps of slew at TT on the register files and tag RAM of
  ``clknet_leaf_14_clock_se_net``.

Changes
-------

- **Clock gates by location** (``flow/clock_gates.tcl``). A gate whose
  registers number more than 16 or span more than 30 um (width plus height)
  gets a copy for each group of nearby registers, halved at the median along
  the longer side until each group fits; each copy stands at its group's
  centre, with the gate's own clock, enable and test enable (the test enable
  from the branch that already runs beside the group's registers). Run 9
  made 1,028 copies of 90 gates. A copy is an ICGx4 and drives its group
  without a subtree of its own (``CLOCK_GATE_GROUP_TREE = 0``), and all gates
  share the gate taps' trees. Every register keeps its gating function:
  sign-off's equivalence check, run alone on the tree database of the trial
  below (``signoff run ... --only equiv``), passed (6 of 6 items).
- **Centre split**: one BUFx24 for each quadrant at the centre, each driving
  only its own quadrant's wire (``CLOCK_CENTRE_SPLIT``), and a BUFx24 root
  for core_clk (``CLOCK_CORE_ROOT_CELL``; the other clocks keep BUFx12f).
- **Leaves of ten within 20 um** (``CLOCK_CLUSTER_SIZE``,
  ``CLOCK_CLUSTER_DIAMETER_UM``, were 30 and 50), and a split after the
  builder of any leaf still larger or wider than 40 um: each group beyond the
  first gets a buffer of the driver's kind, fed from the driver's input, so
  that its registers keep their depth (``CLOCK_LEAF_SPAN_UM``). The builder
  had hung 23 registers over 43 x 25 um on one net of an upper level,
  whatever the cluster settings (86 ps at TT on the placement estimate).
- **A leaf buffer for each macro** beside its clock pins, fed from the same
  net as the nearest register leaf (``CLOCK_MACRO_DRIVERS``).
- The stage reports' path and endpoint files were appended to on every rerun
  (``flow/stage_report.tcl``), so their first sections were those of an
  older run; they now start afresh.

Trials on run 8's stitched database
-----------------------------------

The tree part of the stage (up to the tree report, with the balance step and
the chain re-stitching) on run 8's ``4_1_scan.odb``, 2 threads each, measured
with ``make clock-report`` on placement parasitics and with the kit's TT views
for the slew (clock pins of registers, clock gates and macros). The first
row, with run 8's settings, gives run 8's figures again.

.. list-table::
   :header-rows: 1

   * - Tree settings
     - TT clock pins over 60 ps (worst)
     - core_clk at SS, skew
     - core_clk skew at FF
   * - run 8's settings
     - 186 (154.3 ps)
     - 263.2 to 331.7 ps, 68.5 ps
     - 69.1 ps
   * - gate copies, centre split, macro buffers; clusters of 30 within 50 um
     - 153 (93.2 ps, on the gate taps' leaves of 30 gates)
     - 233.5 to 278.6 ps, 45.1 ps
     - 30.3 ps
   * - as above, clusters of 16 within 30 um
     - 63 (87.0 ps, on the 23-register net)
     - 223.1 to 268.7 ps, 45.6 ps
     - 36.1 ps
   * - clusters of 12 within 25 um, leaf split at 40 um
     - 7 (61.4 ps, a gate taps' leaf)
     - 219.3 to 263.7 ps, 44.4 ps
     - 30.8 ps
   * - as above, a gate's clock pin weighing 5 registers in the split
     - abandoned: 622 split buffers on the gate taps' upper nets, latest
       sink 410 ps
     -
     -
   * - as above, weight 2
     - 5 (61.0 ps)
     - 231.2 to 276.7 ps, 45.5 ps
     - 38.1 ps
   * - **clusters of 10 within 20 um, leaf split at 40 um** (the flow now)
     - **0 (49.4 ps)**
     - 226.3 to 271.6 ps, 45.3 ps
     - 35.4 ps

Two full tree stages with repair (4 threads) compared the copies as ICGx2
and ICGx4 at clusters of 30: ICGx4 ended with 237 fewer cells and the same
slack (setup +30.2 against +29.5 ps, FF hold +8.0 against +7.4 ps). A third,
with the builder building a tree under each copy, had 12,622 buffers after
the tree against 5,012 and was stopped.

Run 9: tree and global route
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - run 8
     - run 9
   * - setup / hold at SS, hold at FF after the tree
     - +30.2 / +22.3 / +4.7 ps
     - +28.3 / +20.4 / +5.8 ps
   * - hold buffers inserted at the tree stage (endpoints)
     - 4,062 (2,711)
     - 3,178 (1,874)
   * - cells after the tree
     - 49,148
     - 48,204
   * - setup at SS at global route, before and after repair
     - -66.1 / +12.8 ps
     - -32.2 / -2.2 ps (``u_read_buffer.pick_slot[2]_reg``)
   * - hold at FF at global route, before and after repair
     - -51.9 / +5.3 ps
     - -25.3 / +8.2 ps
   * - cells after global route and repair; overflow
     - 50,613; 0
     - 48,926; 0
   * - usage of M2 and M3 at global route
     - 56.9%, 59.6%
     - 55.4%, 57.5%
   * - core_clk at SS after the tree (placement estimate), skew
     - 263.2 to 331.7 ps, 68.5 ps
     - 226.3 to 271.6 ps, 45.4 ps
   * - core_clk at FF after the tree, skew
     - 179.7 to 248.8 ps, 69.1 ps
     - 162.0 to 197.4 ps, 35.4 ps
   * - TT clock pins over 60 ps after the tree (worst)
     - 186 (154.3 ps)
     - 0 (49.4 ps)
   * - core_clk at SS on global-route parasitics, skew
     - 266.6 to 460.1 ps, 193.5 ps
     - 214.5 to 276.3 ps, 61.9 ps
   * - core_clk skew at FF on global-route parasitics
     - 192.5 ps
     - 51.2 ps
   * - TT clock pins over 60 ps on global-route parasitics (worst)
     - 316 (393.1 ps)
     - 0 (50.9 ps; 3 over 50 ps)
   * - after detailed routing and extraction (``make clock-report``, sign-off)
     - 277.6 to 389.5 ps, skew 111.8 ps; 386 pins over 60 ps at TT (193.6 ps)
     - not routed

The global-route figures come from an own script that routes the saved
``5_1_grt_repair.odb`` again with the flow's layers and adjustments, writes
the estimate as SPEF (``estimate_parasitics -global_routing -spef_file``) and
runs ``flow/clock_report.tcl`` and the TT slew count on it. On run 8 that
estimate was pessimistic for the clock against extraction (skew 193.5 ps
against 111.8 ps routed), so run 9's routed figures are expected no worse
than these, but only a routed run can show it. The TT limit of 60 ps is met
with 9 ps to spare at the worst pin on this estimate; run 8's routed worst
was 25% above its tree estimate.

Stage times on 8 threads: tree and repair 777 s (run 8: 552 s, the 1,028
copies and smaller leaves), global route and repair 795 s (run 8: 1,265 s).

The scan chains of run 9's global-route database shift in simulation
(``make check-scan`` with ``CHECK_SCAN_DB`` on ``5_1_grt_repair.odb``: 13
chains, 1,862 cycles, no miss), so the copies' test enables, taken from
their groups' registers, hold in shift.

Run 9 routed and signed off (run final_9)
-----------------------------------------

The stages after global route ran on run 9's database (``make -o
build/flow/5_1_grt_repair.odb build/flow/5_2_route.odb``, then ``make -o
build/flow/5_2_route.odb eco tx finish gds views picture-final NUM_CORES=8``)
at commit dcffe48's flow, and the whole sign-off (``signoff run`` with 10
threads beside the own checks, the pieces of ``scripts/signoff_all.sh`` run
side by side) on that build.

- Detailed routing: 4,282 s on 12 threads (run 8: 8,840 s), 20,031
  violations after the first pass (17.9 min; M2 end-of-line keep-outs 6,105),
  0 after iteration 6.
- Setup at SS after extraction +1.7 ps (run 8: -32.5 ps), +6.8 ps after the
  ECO (one threshold swap each way); sign-off +8.3 ps.
- TX rows at SS: worst slack 15.9 ps (lane 0) and 7.0 ps (lane 1); the lane
  table passes at SS and FF (``doc/lane_table.rst``, run final_9).
- Own clock report on ``6_final.odb`` with its SPEFs: core_clk 221.4 to
  285.2 ps at SS (skew 63.8 ps), 164.1 to 221.3 ps at FF (skew 57.2 ps):
  **both limits met** (final_8: 111.8 ps, 389.5 ps). rx_clk skew 30.4 and
  28.8 ps.
- Sign-off: ``SIGNOFF FAIL galena_rmp (not signed off): 27 passed; failed:
  slack; open: clocks, record``. Clocks: ``slew/func/TT: 78.247 ps (at most
  60), u_hazard_table.done_entry[4]_reg/CLK; 10 of 9004 pins over`` (final_8:
  386 pins). Slack: ``hold/func/FF: -0.01369 ns (at least 0),
  fab_wdata_strb[24] to u_write_buffer.beat_strobes[24]_reg/D; 9 of 20515
  endpoints miss`` (the same in shift). The flow's ECO, with both corners
  loaded, read +3.4 ps of hold at FF, so the input ports' hold at FF is read
  differently there; the miss is new in this run and is listed in
  ``signoff/pending``.
- Own checks: xcheck, scan, gray, vt, lanes, views and clocks pass.

What is left
------------

The hold miss at the input ports at FF (an ECO timed one corner at a time,
as sign-off does), the last 10 clock pins over 60 ps at TT (their leaves),
the run with ``--record`` once a whole run passes, and the release run from
a clean checkout (``scripts/release_run.sh``).
