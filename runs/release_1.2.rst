Release 1.2: the issue unit's mark passes every waiting entry in turn
=====================================================================

Release 1.2 rebuilds the block from synthesis after one RTL change in
``rtl/rmp_issue.sv`` (commit aa10321). No target and no flow setting
changed, and the size limit now holds the planned 42,000 cells (1.5 times
that at most). This page gives the fault, the mend and its tests, the run of
the new RTL (final_17, in the working copy's build folder on a new machine,
8 threads and 12 routing threads), its sign-off and what was not run.

The fault
---------

The mark register keeps one ready entry that lacks a bank-group credit or a
return slot, reserves its group's credits and the last slot for it, and lets
it win as soon as it is eligible. It took the first candidate after the
issue round-robin pointer, which every issue of every group moves. With
CREDIT_LIMIT = 0xFFFF1FFF (group 3 at 1), a far side that answers in 23
cycles and returns the credit with the answer, and a fabric that keeps six
group-3 writes waiting while it sends reads to the other groups, reads kept
moving the pointer so that the mark landed on the same few group-3 entries:
one write (link tag 45) waited 11,599 cycles while 267 later group-3 writes
were sent (48 entries; 283 writes and 12,271 cycles at 32). Two more faults
sat in the same place: a write was no candidate while the TX was still
sending an earlier write's DATA flits, so the mark passed it over, and a
mark on a group whose limit is 0 (or was set to 0 while it was held) stayed
for good and left every other group to plain round robin.

The mend
--------

The mark now has a pointer of its own (``last_mark``), which moves only
when an entry is marked, so the next mark goes to the first waiting entry
after the last one marked. Candidates need only be ready and short of a
credit or a slot, whatever TX could take. A group whose limit reads 0 gives
no candidates, and a held mark is dropped once its group's limit reads 0
(``limit_zero``, registered beside the credit comparison, so a limit
written now acts from the next cycle as before). Synthesis grew by 1,581
cells (43,260 against 41,679 as sign-off counts them; 55 of them
flip-flops), and the centre column that the macro script sizes from
the hazard and issue logic grew from 59.2 to 61.78 um.

The tests
---------

Two phases at the end of the bench's random test, run by its three runs
(``+test=random`` at seeds 3, 4 and 9), count for every request the later
requests of its bank group that are sent before it and fail at
HAZARD_ENTRIES:

- ``backlog_one_credit``: limits 0xFFFF1FFF and the traffic above, first with
  the far side at 23 cycles (300 writes), then with the fabric counting a
  write as waiting until 16 cycles after its header leaves (200 writes),
  then with latencies of 6 to 30 cycles and credits returned up to 10
  cycles before or after the answer (120 writes). The wait of each group-3
  write is also bounded, at (HAZARD_ENTRIES + 6) credit turns.
- ``backlog_closed_group``: the same traffic with group 5 at limit 0
  holding a read, while the fabric holds every response until all 64
  return slots are in use (a mark left on that read would keep the last
  slot empty), then a group-5 write as well, then the limit raised to 15 and
  both sent; then group 5 at 1 with its credit held, a second read marked,
  the limit lowered to 0, the slots filled again, and the read sent only
  once the limit is 1 again.

.. list-table:: Worst overtakes and wait over seeds 3, 4 and 9
   :header-rows: 1

   * - Pass
     - Old RTL
     - New RTL
   * - one credit, 23 cycles
     - 162 / 16 / 15 overtakes, 8,034 cycles
     - 10 / 10 / 9, 765 cycles
   * - one credit, late refill
     - 134 / 136 / 61, 6,778 cycles
     - 8 / 9 / 11, 708 cycles
   * - one credit, random latency
     - 18 / 18 / 15, 1,094 cycles
     - 5 / 6 / 5, 520 cycles
   * - group at limit 0
     - 41 / 56 / 86, and only 63 slots usable
     - 8 / 7 / 7, 712 cycles

On the old RTL all three random runs end BENCH FAIL; 16 further seeds on
the new RTL all pass (worst 14 overtakes, 942 cycles). The other nine runs
of the bench are unchanged, and so are the workload's figures (598.5 and
597.8 cycles per 100 lines, round trip 142.6) and the request-to-header
latency (5 for a read, 6 for a write). With the checks below, the random
runs take 2.0 to 2.5 s each on RTL in sign-off's bench run on this machine,
against about 0.25 s before.

A copy of the RTL with only the mark pointer put back, and one with only
the TX condition put back, first passed all of the above; the old fault
needs both. Two checks were then added (commit 371cfaa). The one-credit
passes check the order of group-3 write headers against the rule that the
mark moves on to the first waiting entry after the last one marked (a
write's WHDR link tag is its entry number), and a fourth pass mixes
group-3 reads among the writes: with the TX condition put back it fails on
all three runs (25 to 27 errors). A new phase, ``mark_after_free_credit``,
lets 12 group-3 writes arrive with CTRL.ISSUE_EN clear behind a marked one,
with a read of another group selected last in the middle of their entry
numbers, and checks that they go in entry order from the marked write: with
the mark pointer put back it fails on all three runs. On the old RTL the
order check fires first, at 10,000 to 11,000 cycles. The random runs now
simulate about 69 us each.

The bound holds only while one group alone is short. With the far side
holding group 5's only credit for 8,000 cycles while a group-5 read is
marked, group-3 writes were overtaken up to 148 times, since there is one
mark for all groups (a probe outside the bench, not a bench run).

Run final_17: the build of the new RTL
--------------------------------------

Run final_17 is ``make gds views picture-final NUM_CORES=8`` on an empty
build folder of a new machine, from the sources of commit aa10321 (the RTL
was in the working copy, uncommitted, when it started; a second ``make``
after the commit found every stage's stamp current and rebuilt nothing).
This machine runs every stage about 2.7 times slower than the one of
release 1.1 (synthesis 71 s against 26 s). Synthesis of release 1.1's RTL
on it gives release 1.1's count (41,697 cells with the 18 macros, 41,679 as
sign-off counts them).

.. list-table:: Stages of run final_17
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - synthesis
     - 71
     - 43,260 cells (43,278 with the macros), 9,059 flip-flops, 9,914.6 um2
   * - floorplan to scan flops
     - 184
     - centre column 61.78 um, channels 10.78 um
   * - placement
     - 737
     - 554 routability iterations; core_clk -15.5 ps with ideal clocks
       (``fab_rsp_ready`` into the read buffer's pick logic)
   * - tree
     - 783
     - setup +8.8 ps (SS), hold +9.2 ps (FF)
   * - global route
     - 1,118
     - 0 overflow; setup +12.5 ps (``fab_rsp_ready`` to
       ``u_read_buffer.pick_slot[0]``), hold +9.8 ps
   * - detailed route
     - 3,869
     - 0 violations at the end (13,990, 3,305, 2,755, 148 and 2 after
       iterations 0 to 4)
   * - extraction, ECO
     - 58, 166
     - extracted setup -8.3 ps at SS on 20 endpoints
       (``u_hazard_table.g_entry[14].entry_predecessor[5]``), hold +3.1 ps;
       one cell to a faster flavour and seven to slower ones gave +15.5 and
       +5.0 ps; no slew miss, so no split
   * - TX, finishing, hand-off, views
     - 379, 41, 149, 388, 173
     - see below

Sign-off of final_17 (``scripts/signoff_all.sh``, ``NUM_CORES=6``) passed
every check but two::

    FAIL  slack        39 of 42 items passed, 1147 s
            fail output_setup/func/SS: -0.076147 ns (at least 0), tx_data1[63]_reg/QN to tx_data1[63]; 13 of 449 endpoints miss, by 0.1811 ns in all
            fail output_setup/func/TT: -0.042873 ns (at least 0), tx_data1[63]_reg/QN to tx_data1[63]; 10 of 449 endpoints miss, by 0.08269 ns in all
            fail output_setup/func/FF: -0.025062 ns (at least 0), tx_data1[63]_reg/QN to tx_data1[63]; 9 of 449 endpoints miss, by 0.04169 ns in all
    FAIL  record       19 of 22 items passed, 0 s
            fail setup_slack_ns: -0.076147, recorded as 0.006864 (within 0.0235)
            fail synth_cells: 43260, recorded as 41679 (within 834)
            fail wire_length_um: 5.4396e+05, recorded as 5.2109e+05 (within 1.04e+04)

The record check compares with release 1.1's ``runs/signoff.csv``, which a
new ``--record`` run replaces. The TX miss is the layout's. The TX step's
own table showed lane 1 spread from -35.2 to +128.2 ps against the window
of +/-60 ps, so no choice of the forwarded clock's flavours could centre it,
and its row step stopped at once, since the worst pin's path had no swap
that helped::

    lane  flavours (inverter, three buffers)  slow spread (ps)   fast spread (ps)  room (ps)
    1     as built  R R R R                   -35.2 .. 128.2     -10.9 ..  77.1   -68.2
    lane 1  worst TX slack at SS -76.1 ps after 0 swaps

The path: ``tx_data1[63]_reg``, the last register of lane 1's row at x =
185.4 um, is also the end of its scan chain's segment, and its QN drove the
next segment's scan input at ``u_tx_packer.flit_q[87]_reg``, 82 um to the
west: 18.2 fF and 234.8 ps of slew, so its clock-to-output took 154.1 ps
where the row's others take 70 to 90. ``tx_data1[60]_reg`` likewise drove a
repair buffer 26 um off (-27.2 ps). Without those two, lane 1's pins missed
by at most 16.9 ps, within what the TX step's swaps can move.

Runs final_18 and final_19: far scan loads off the TX registers, the row pass mended
------------------------------------------------------------------------------------

Four changes, each on the routed database of final_17 (``make gds views
picture-final NUM_CORES=8``, which reran the ECO and the stages after it):

- The ECO moves every load of a TX output register's output net that lies
  more than 10 um away and off the path to the pin onto a BUFx4f placed at
  the register (``flow/eco_tx_hop.tcl``; ``ECO_TX_HOP``, ``ECO_TX_HOP_UM``,
  ``ECO_TX_HOP_CELL``). The nets it touches are rerouted like the split's::

      ECO: 4 TX output registers with a load over 10 um away
      ECO TX hop: tx_data0\[1\]_reg, 1 far loads (wire12453/A) to eco_tx_hop_1
      ECO TX hop: tx_data0\[32\]_reg, 1 far loads (hold11642/A) to eco_tx_hop_2
      ECO TX hop: tx_data1\[60\]_reg, 1 far loads (wire9419/A) to eco_tx_hop_3
      ECO TX hop: tx_data1\[63\]_reg, 1 far loads (u_tx_packer.flit_q\[87\]_reg/SI) to eco_tx_hop_4
      ECO: after, worst setup 15.8 ps, worst hold 5.0 ps, 0 slew, capacitance or fanout misses

  The router's incremental pass took the ECO stage to 2,098 s. Lane 1's
  spread fell to -35.2 .. +68.9 ps at SS, still 8.9 ps too wide for the
  forwarded clock's flavours alone, whose slowest choice was already built.
- The TX step's row pass judged a swap by the slack at every input pin of
  the swapped cell, and those pins carry the lane's own failing path, so it
  could mend no pin that missed: it stopped at once on final_17 and again
  here. It now checks only a register's data input, where a swap can harm
  core timing.
- The row pass may also slow the clock buffer that feeds a lane's forwarded
  clock (and the few registers on its leaf), with core setup and hold at SS
  held at what they were or the ECO's 5 ps. Each swap updates the generated
  clocks, without which a clock buffer's flavour left the forwarded clock's
  timing unchanged.

Run final_18 (the first three changes) left lane 1 at +3.7 ps at SS after 11
registers of the row went to SLVT and the forwarded clock's leaf buffer to
LVT::

    lane 1  tx_data1[9] setup  -16.9 ps  SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL
    ...
    lane 1  tx_data1[14] setup   -1.0 ps  SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL
    lane 1  tx_data1[9] setup   -0.4 ps  BUFx16f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_L
    lane 1  worst TX slack at SS 3.7 ps after 12 swaps

Its sign-off (``--record``, stopped once this was seen) then found::

    FAIL  slack        41 of 42 items passed, 313 s
            fail output_setup/func/FF: -0.000821 ns (at least 0), tx_data1[9]_reg/QN to tx_data1[9]; 1 of 449 endpoints miss, by 0.000821 ns in all

The fourth change: the row pass runs at SS and then at FF, one corner a
session (``TX_CORNER``), and a cell may be stepped again from the flavour it
now has. Run final_19 is final_18 with it (the ECO's database unchanged)::

    lane 0  worst TX slack at FF 23.4 ps after 0 swaps
    lane 1  tx_data1[9] setup   -0.8 ps  BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_R
    lane 1  worst TX slack at FF 2.2 ps after 1 swaps

Sign-off of final_19, ``signoff run signoff/galena_rmp.toml --record -j 11``
(own ``--out``), which wrote ``runs/signoff.csv``::

    SIGNOFF PASS galena_rmp: 29 passed; not applicable: frozen, antenna, levels, faults, record

with core setup +15.8 ps at SS (``request_address[42]`` to
``g_entry[14].entry_predecessor[5]``), hold +5.2 ps at FF, TX output setup
+11.0 (SS), +6.3 (TT) and +2.2 ps (FF) on ``tx_data1[9]``, TX output hold
+2.6 ps (SS), worst data slew 318.6 ps at SS (``_43661_/C1``, limit 320),
TT clock slew 39.5 ps, static drop 1.64% (VDD) and 1.57% (VSS), power
155.5 mW, mutants 27 of 30 and 18 of 20, coverage 99.87% and 99.41%.

The own checks, each run alone on final_19's database (``make check-*``,
``make clock-report``): xcheck, scan (13 chains, 0 misses), gray (at most
128.9 ps, spread 31.2 ps), lanes (TX lane 1 -49.4 to +41.0 ps at SS), views
(2,224 arcs a corner, 0.001 ps) and clock-report (core_clk 200.4 to 258.6
ps at SS, skew 58.1 ps; 143.4 to 185.3 ps at FF, 41.9 ps) passed. check-vt
failed on the start utilization::

    SLVT share: 5.1% of standard cells, 4.7% of all cells (limit 32%)
    Utilization at start: 54.78% from build/flow/reports/floorplan.json (limits 53.5 to 54.5%)
    vt_util: FAIL (utilization at start)

The die is held at 197.64 x 98.82 um by the locked die-area goal, and the
mend added 174 um2 of synthesized cells, so both cannot hold; the miss is
listed in ``signoff/pending``. After the record, ``scripts/signoff_all.sh``
(``NUM_CORES=8``, the plain sign-off with the record check against the new
``runs/signoff.csv``, then the own checks) on the same database gave::

    SIGNOFF PASS galena_rmp: 30 passed; not applicable: frozen, antenna, levels, faults

Not run: ``--release``, DRC seeds other than the default, and a
clean-checkout run (``scripts/release_run.sh``): on this machine a build takes about 2 h
40 min and a sign-off run 20 to 45 min, which did not fit in the time left.

Stage times of final_17 to final_19, in seconds: ECO 2,098 (four hop
buffers, with the incremental route), TX 303 + 5 + 236 + 87 (measure,
apply, SS and FF passes), finishing, GDS and extraction 17 + 17 + 125,
hand-off and views about 400.
