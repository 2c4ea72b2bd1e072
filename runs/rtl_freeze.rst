RTL freeze
==========

The RTL in ``rtl/`` is frozen at commit ff1e11c. From here on a change to it
needs a reason from a report, a review finding or a failing test, named in
its commit message and recorded here.

State at the freeze
-------------------

- Full size, HAZARD_ENTRIES = 48: 41,697 synthesized cells (run place_5).
- The bench's 18 items pass; line and branch coverage 99.87% and 99.41%;
  mutants caught 27 of 30 and 18 of 20 in control logic (sign-off
  ``--only bench,coverage,mutants`` at commit a9d17d0, whose bench changes
  leave ``rtl/`` as it was). The five survivors and why they stand are in
  ``runs/bench_mutants.rst``.
- Timing with this RTL: setup +17.1 ps at SS after the clock tree (run cts_5)
  and +10.2 ps after repair at global route, hold +13.6 ps at SS and +4.1 ps
  at FF (run grt_5), both on estimated parasitics.

The last changes before the freeze
----------------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 283115e
     - a hazard-table entry clears its tail bit when it is allocated
     - the first bench runs: a reserved opcode allocated to a number whose
       last occupant was a chain tail kept that bit, so later requests to its
       line chained behind it and overtook the real tail
   * - ff1e11c
     - the forwarded clock passes three delay buffers instead of two
       (``rmp_clock_forward``, DELAY_STAGES)
     - the lane table on the clock-tree checkpoint put TX data 65 and 71 ps
       after the forwarded clock's fall at SS, against 60 ps
       (``runs/first_pass.rst``, section TX window)

Known reasons that may reopen it
--------------------------------

- TX lane 0 at SS has 1.1 ps to spare at the early edge of its window on
  placement parasitics (run cts_5). If the table on extracted parasitics puts
  it outside, the fix is in the output row's placement or in DELAY_STAGES,
  and the latter is an RTL change with that table as its reason.
- The fab_rsp_ready path into the read buffer's slot pick is the worst
  core_clk path at placement. It met timing after the clock tree; a skid
  register on the response output would be the RTL answer if routed timing
  misses there.
