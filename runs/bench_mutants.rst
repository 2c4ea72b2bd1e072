Bench against the surviving mutants
===================================

The sign-off mutant run (``signoff run signoff/galena_rmp.toml --only
bench,coverage,mutants``, CI's seed) on commit 3cc7308 left seven mutants
standing: 8, 11, 12 and 25 of the 30 over all modules, and 94, 100 and 104 of
the 20 in control logic. Each was traced to the behaviour that it breaks at
the ports. Two got a directed step of their own. The other five show at the
ports only with inputs outside the specification, or as an order or a latency
that the specification leaves free, so no port-level check can catch them.

New steps
---------

``resets_just_before_scan_mode`` (resets runs) drops every reset input
0.2 ns before scan_mode rises, early in a core_clk and a pclk period, holds
the resets for 90 core cycles and lowers scan_mode 50 cycles after their
release. With scan_mode at 1 every reset synchronizer output is held
inactive, so CREDIT_LIMIT, LINK_RESETS and STATUS must not change and no link
reset may start. Mutant 11 (the scan_mode term of the reset synchronizer
stuck at 0) fails it::

    test=resets,seed=10: the port started a link reset that the bench did not cause

``near_align_while_aligned`` (lanes runs) waits until a write that still
owes its beats holds the port in the aligned phase while the far side is up,
then sends one flit with an ALIGN word on one lane and the same word under
another kind on the other. That pair is not an ALIGN flit, so training must
start again. It is done for lane 1, then lane 0. Mutant 100 (the kind compare
of the second ALIGN word stuck true) fails it::

    test=lanes,seed=11,flight=6: the link reset that the bench caused never reached the far side

Mutants left standing
---------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port-level check sees it
   * - 8
     - an RX lane's settle count leaves reset at 1
     - Both sides of a lane share one reset of at least 8 edges of every clock, so the synchronized write pointer is already 0 or truly new when the core side leaves reset. Only a shorter pulse than the specification allows shows it.
   * - 12
     - bit 0 of the RX read-pointer synchronizer stuck at 0 on lane 0
     - It feeds only the full flag and moves the overflow point by one word at a fill of 15 to 17. Within the specified clocks (850 against 800 MHz, search skew of 7 words at most) the FIFO stays at 11 words or less.
   * - 25
     - the read-header choice ignores a pending write header
     - The issue stage leaves at most two reads queued in the one free cycle before a write header, and one read header carries both.
   * - 94
     - the held error response reloads every cycle
     - Only the order and timing of pending error responses change, by a cycle or two. None is lost or repeated, and the specification lets responses to different tags return in any order with no latency for errors.
   * - 104
     - a refused APB write still updates the core's copy of CTRL or CREDIT_LIMIT
     - An APB write is refused only at a read-only or unknown address, which never selects CTRL or CREDIT_LIMIT.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - commit 3cc7308
     - with the two steps
   * - mutants caught, all modules
     - 26 of 30
     - 27 of 30
   * - mutants caught, control logic
     - 17 of 20
     - 18 of 20
   * - line and branch coverage
     - 99.87% and 99.41%
     - 99.87% and 99.41%
   * - bench items passing
     - all
     - 18 of 18

The workload figures are unchanged (598.5 and 597.8 cycles per 100 lines, round
trip 142.6 cycles). The specification now counts a restart of training from
the aligned phase as a new link reset, and the lanes step checks LINK_RESETS
over each one. The mutant figures above were taken before that check was added.
