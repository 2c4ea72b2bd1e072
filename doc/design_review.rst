Galena-RMP design review
========================

Before design work the plan was reviewed against the requirements by readers
who had no part in it. They worked concrete cases through it and reported only
faults they could show. Every fix below is carried by the Galena-RMP plan and
the Galena-RMP interface page. Bench runs are runs of the top-level testbench,
named by their plusarg. The Murphi models in ``model/`` (one of the link
messages, one of the hazard and issue pipeline) are run by ``make model``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 8 37 8 26 21

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Read R to line X holds entry 7 and is released in the cycle in which
       write W to X is compared. W still finds entry 7 as the tail and waits
       for a release that has already happened, or on itself if it is given
       number 7.
     - serious
     - Releasing entries are left out of the compare, a released number
       returns to the free list one cycle later, and the release comes from a
       register.
     - pipeline model, ``+test=collide`` (release lined up with a
       same-line compare)
   * - R2
     - Write W is accepted in cycle 0 and its beats arrive in cycles 12 and 13.
       W has no predecessor and a credit, issues in cycle 2, and its DATA
       flits carry the line's old contents, since the link cannot pause.
     - serious
     - Data-ready bit per entry. A write is issuable only with both beats and
       strobes in its line.
     - pipeline model with late data, ``+test=collide`` (write data lagging
       the headers)
   * - R3
     - With a separate strobe flit, a read and a partial write every six
       cycles need all six TX flit times, so every late header loses a flit
       time for good and lifetimes grow until the table fills.
     - serious
     - Strobes travel in the WHDR (five flits a write) and an RHDR carries two
       reads, 5.5 flits in 6 cycles.
     - ``+test=workload`` with partial writes, printing the read and write
       cycles per 100 lines
   * - R4
     - A 40 um centre column holds the hazard table, issue, decode and two
       macros at 71 to 80% at start and past 90% after scan and repair, where
       the one-cycle compare must close.
     - serious
     - The column is sized from its logic area (about 70 um) and each half
       keeps about 69 um.
     - density map and worst compare path of the first placement in
       ``runs/``
   * - R5
     - Data changes 70 to 90 ps after the clock edge at SS, while a plain
       inverted clock falls about 20 ps after it, so the offset is past +60
       ps before any spread along the row.
     - serious
     - Matched delay in the forwarded clock path (``rmp_clock_forward``).
     - lane table at both corners
   * - R6
     - With rx_rst_n1 low for 1 us, lane 0 keeps writing and nothing pops it.
       Its FIFO is full after 20 ns and its write pointer laps the read
       pointer at 40 ns.
     - serious
     - Either lane's reset holds both lanes' write sides and the aligner in
       reset. A full FIFO drops the word and sets the lane's error bit.
     - ``+test=lanes``, each lane reset alone in mid-traffic
   * - R7
     - Group 2 has a limit of 4, reads R0 to R3 hold slots 0 to 3, and
       rx_rst_n0 pulses. The far side later answers R0 on slot 0, which a new
       read R4 owns, or never returns the credits. Late credits after a core
       reset overfill a group.
     - serious
     - Every reset ends in a link reset that makes the far side drop all it
       holds. Each outstanding request gets one error response, all counts are
       cleared, and a return for a free slot is a link error.
     - link model, ``+test=lanes``, ``+test=registers``
   * - R8
     - After one APB write both handshake toggles are 1, and core_rst_n alone
       clears only the acknowledge. A write during the reset completes unseen,
       or the held write is replayed. presetn alone replays reset values.
     - serious
     - Either domain's reset clears both toggles through a reset
       synchronizer. An APB access during a core reset ends with PSLVERR.
     - ``+test=resets`` (each reset alone with APB traffic),
       ``+test=registers``
   * - R9
     - A limit of 4 is written, presetn alone resets the APB side, and a later
       core_rst_n reloads the APB default. A default of 0 deadlocks the group
       and 8 overruns it.
     - serious
     - Both sides keep a copy, and a side reset alone refills from the other
       before it acts (completed by S4).
     - ``+test=resets`` (presetn, then core_rst_n)
   * - R10
     - Group 5 has a limit of 8 with six credits out. Software writes a limit
       of 4, and 8 or 10 requests can then be in flight to a group with 4
       buffers.
     - serious
     - Counts of credits in use, and issue only below the limit, so a new
       limit applies at once and a lower one waits for returns.
     - ``+test=random`` (limit lowered with requests out, far-side model
       checks its occupancy)
   * - R11
     - Entries leave out of order, so oldest-first issue needs an age matrix
       of 1,128 flip-flops that no budget holds.
     - minor
     - Round-robin among issuable entries, with the mark of S6.
     - starvation check of the pipeline model
   * - R12
     - Fabric bits 63:0 carry word 0 in one beat and word 4 in the other, so
       one register slice served two columns 27 um apart.
     - minor
     - Columns k and k+4 stand back to back under their slice.
     - floorplan script and placement picture
   * - R13
     - About 1,360 macro inputs need two to five hold buffers each, scan adds
       about 2,700 and the tree about 600, so 6,000 to 10,000 cells come after
       synthesis against 6,500 budgeted.
     - minor
     - 10,000 cells for that row, about 52,500 placed, and the size
       parameter set against the synthesized count.
     - cell counts of each stage in ``runs/``
   * - R14
     - With 0.6 ns on every crossing, one Gray bit can arrive at 60 ps and
       another at 580 ps, a spread of 520 ps against 400 ps.
     - minor
     - Each Gray pointer bit is bounded at 0.4 ns.
     - Gray-bus report (delay of each bit and the spread)

Second review
-------------

A second reading of the plan found six more cases, all of which held for it.

.. list-table::
   :header-rows: 1
   :widths: 8 37 8 26 21

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Write A is accepted and a link reset starts before its beats arrive. A
       gets its error and loses its line, but the fabric still sends A's
       beats, which write B takes as its own. Every later write is shifted and
       completes with wrong data.
     - serious
     - A write keeps its place in the data order. Its missing beats are taken
       and discarded, and only then is its error sent and its entry freed.
     - ``+test=lanes`` with beats outstanding
   * - S2
     - DATA flits have no kind field. A reset after a WHDR and two DATA flits
       turns the last two into ALIGN, which the far side stores as words 4 to
       7. Recognizing ALIGN anywhere instead lets stored data that matches it
       reset the link.
     - serious
     - ALIGN is recognized only in header position. A line is taken only if
       the flit after its fourth DATA flit is not ALIGN, in both directions.
       ALIGN is the reset value of the TX output registers.
     - link model (truncated write), ``+test=registers`` (ALIGN pattern in
       line data, reset within a write)
   * - S3
     - A second link reset inside one link round trip aligns on ALIGN flits
       left over from the first. Read B then takes slot 0 while the far side
       still answers the old read A on slot 0, and A's data is delivered as
       B's.
     - serious
     - A link reset starts with a quiet phase of 256 cycles, longer than the
       longest round trip, in which TX sends ALIGN and RX discards every word.
     - link model (two resets in close succession), ``+test=lanes``
   * - S4
     - core_rst_n clears the core's configuration, and presetn pulses before
       the core's refill completes. Each side then waits for the other's copy,
       and APB and the port hang, or the cleared limits of 0 stop all issue.
     - serious
     - Each copy has a valid bit that its own reset clears and its refill
       sets. When neither copy is valid, both sides load the reset values.
     - ``+test=resets`` (presetn during the core's refill)
   * - S5
     - rx_rst_n0 falls just before a core_clk edge. The synchronizer's
       asynchronous output changes the aligner's flit-valid input inside its
       setup window, and parts of the decoder see different values, so an
       entry can be freed without a response.
     - serious
     - Each reset synchronizer is followed by two plain flip-flops before any
       synchronous reset, so assertion is synchronous as well as release.
     - crossings check of sign-off, ``+test=resets`` with resets at random
       phases
   * - S6
     - Group G has one credit. Entries 10 and 20 are ready in G and entry 15
       in group H. With the pointer at 16, entry 20 always takes G's credit,
       the pointer passes entry 10 while G has none, and entry 10 and its
       chain never issue.
     - serious
     - One blocked ready entry is marked, in turn by a mark pointer of its
       own that only marking moves, whether or not TX could take the entry.
       Its group's next credit and, for a read, the last free slot are kept
       for it, and it wins once eligible. A group at a limit of 0 gets no
       mark, and a mark whose group's limit is set to 0 is dropped.
     - starvation check of the pipeline model; ``+test=random``: a group at a
       limit of 1 kept six writes deep under reads of the other groups (fixed,
       late-refill and random far-side latency), and a group at a limit of 0
       holding a read and a write, then lowered to 0 while marked, with fewer
       than HAZARD_ENTRIES later requests of the short group sent before any
       waiting one

Findings of the models
----------------------

The Murphi models found these cases before the hazard and issue RTL was
written. Each broken variant named below is kept in its model and is caught
by ``make model-bugs``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 27 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Each side sends ALIGN with aligned 1 until it sees the other's, so a
       few arrive after the receiver is up. If every ALIGN in header position
       were a restart, the link would never stay up.
     - serious
     - Once up, an ALIGN with aligned 1 is ignored, and only aligned 0
       restarts the link.
     - link model (BUG_TRAILING_ALIGN_RESTARTS)
   * - M2
     - A second link reset during training leaves an old aligned 1 counted,
       and the far side goes up and then meets our requests while we train
       again.
     - serious
     - The aligned bit is taken from the latest ALIGN, and aligned 0
       withdraws it. The aligner was changed to do so.
     - link model (BUG_STICKY_ALIGNED)
   * - M3
     - Our RX can align directly on the far side's aligned 1, and if we went
       up at once the far side would never see ours.
     - serious
     - Each side sends ALIGN with aligned 1 at least once before it counts
       the link as up.
     - link model (BUG_UP_WITHOUT_ALIGNED)
   * - M4
     - A far side that restarts on its own and searches at once can align on
       line data that holds the ALIGN pattern.
     - serious
     - The far side keeps a quiet period of its own on a restart.
     - link model (BUG_FAR_NO_QUIET)
   * - M5
     - A far side that writes a line before it sees the flit after the fourth
       data flit stores a cut line.
     - serious
     - A write line is stored only after its check flit.
     - link model (BUG_FAR_WRITES_EARLY)
   * - M6
     - A credit returned for each error response lets a reserved opcode
       overfill the far side's completion credits.
     - minor
     - A completion credit is returned for each write-done response only.
     - reasoning, recorded in the models page
   * - M7
     - A read becomes issuable in the cycle before a return lookup, and its
       read-tag write in the format cycle meets the lookup.
     - minor
     - RX decode tells the select stage one cycle ahead, and the read waits a
       cycle.
     - pipeline model
