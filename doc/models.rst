Protocol models
===============

The link protocol and the hazard and issue pipeline are model-checked before
their RTL is written. Two Murphi models run under rumur, and a Python
reference model gives the transaction-level behaviour that the testbench can
compare against. ``make model`` runs both Murphi models in their checked
configuration and the reference model's self-test, and writes
``build/model/summary.txt``. ``make model-bugs`` runs every broken variant and
fails unless each one is caught. Neither runs in CI.

Each model is run at the smallest size at which requests collide. Both
models use four threads and the generated C is compiled with
``cc -O2 -mcx16``. The states and times below are those of ``make model`` at
commit 5f6c569 (the self-test timed on its own); ``make model-bugs`` there
caught every broken variant.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
   * - ``model/link.m``
     - 2 hazard entries, 2 lines, 1 return slot, 1 bank group with a limit
       of 1, 1 completion credit, 3 flits in flight each way, 2 link resets
     - 17,188,610
     - 49 s
   * - ``model/pipeline.m``
     - 3 hazard entries, 2 lines, 2 return slots, 1 bank group with a limit
       of 0, 1 or 2
     - 8,632,512
     - 164 s
   * - ``model/rmp_ref.py --selftest``
     - 6 entries, 3 slots, 2 groups, 4 lines, 20 seeds of 20,000 steps
     - about 180,000 requests, 1,700 link resets
     - 7 s

Link model
----------

The link model has the port, the far side and one ordered queue in each
direction. The port takes fabric reads and writes with their data beats,
sends WHDR with its data flits and RHDR with completion credits, and decodes
HDR flits with a read return, a write completion and a group credit. The far
side holds requests up to the group limit, serves them in any order,
spends a completion credit on each write completion, and drops everything
when it sees our ALIGN. Either side can start a link reset at any time, so
every flit can be cut at any point.

A flit is one unit in the model. A line is two data flits instead of four,
which is enough to cut a line in the middle. Line data has three values:
plain data, data that holds the ALIGN pattern, and ALIGN words that were taken
as data. The quiet period is modelled as its purpose: our RX leaves quiet
only when the far side has taken a flit sent after our reset, and every flit
it sent before that has been discarded. Repeated ALIGN words are held once in
the queue, which changes no order that a receiver can see.

The checks are:

* every accepted request gets exactly one response, counted across resets;
* a read returns the last completed write of its line in request order, or,
  when a write ended in an error, either that write's data or the data
  before it;
* a write takes its own beats, matched by order, also after a link reset;
* any link error of the interface document fires an assertion, because the
  model has no bit errors, and so does any flit that a state does not expect;
* a state with requests outstanding and no enabled rule except idle is a
  deadlock (rumur ``--deadlock-detection stuck``).

The model leaves out the two lanes and the sequence number, so lane deskew is
not checked. It also leaves out the IDLE flits between headers (one IDLE
follows each line), RHDR pairing of two reads, the second write completion
of an HDR, reserved opcodes, fabric back-pressure on responses, and credits
returned apart from their response. Link resets are limited to two in a run,
so a deadlock is found only in states where the budget is spent. Livelock is
not checked, because rumur's liveness pass took far longer than the five
minute limit at this size.

Pipeline model
--------------

The pipeline model fires one rule per core_clk cycle. A request is taken into
the input register, compared and allocated in the next cycle, and selected
for issue from the entry table. The tables are the hazard entries (line,
opcode, predecessor index, tail, beats in, state), the free list, the return
slots with the read-tag memory, the credits in use and the limit of the bank
group, the round-robin pointer, and the marked entry with its own rotation
pointer. Inputs that only load a
register (a write completion into the release register, a credit return, the
fabric taking read data, a new limit) are separate rules between cycles. A
read return header is an input of the cycle rule, because its read-tag lookup
meets a read issue in the same cycle.

Only these stalls and bypasses are modelled:

* an entry released in the compare cycle is left out of the match, and its
  number is free from the next cycle on;
* the release is applied from a register, one cycle after the return is
  decoded;
* a write is issuable only with both beats in;
* issue is round-robin by entry number, among entries with a credit below
  the limit and, for a read, a free slot and no read-tag lookup in that cycle;
* one ready entry that lacks a credit or a slot is marked, unless its group's
  limit is 0. The mark has a rotation pointer of its own, which moves only
  when an entry is marked. While an entry is marked no other entry takes a
  credit of its group, and no other read takes the last free slot. A mark
  whose group's limit is set to 0 is dropped;
* a request is accepted only while a number will be free for its compare.

The checks are an entry number and a slot never held twice, no issue while an
earlier request to the same line is outstanding, a write issued only with its
own data, the far side never holding more than the limit in force at each
send, and a predecessor that is always a live, earlier entry of the same
line. A dangling predecessor is the one way an entry can wait forever with
its resources there, so this invariant stands in for the deadlock check. For
starvation, each ready entry counts the issues that overtook it on a resource
it needed (an issue while it was itself issuable, a credit of its group, or
the last free slot when both are reads). We derived a bound of one: two
entries that become issuable in the same cycle let one go first, and after
that the marked entry holds its credit and slot. A limit of 0 drops the
group's mark, so the counts of that group's entries start again there. The
model passes with a bound of 1 and fails with 0 in the first cycle where two
entries are ready.

The model leaves out the TX queue and formatting stage, multiple groups
(a mark in one group does not hold back other groups), the write-buffer lines
and the beats of a write that come in its compare cycle (the model takes
beats from the cycle after). It also counts a read issue and its read-tag
write as one cycle. At this size the model cannot tell the mark's own pointer
from the issue pointer, since a mark taken from the issue pointer also keeps
every ready entry to one overtake with one group and three entries, so the
old pointer is not among the broken variants.

Reference model
---------------

``model/rmp_ref.py`` is a transaction-level model of the port and a far-side
memory. The port keeps hazard order per line, credits in use per bank group,
return slots and completion credits, and answers every request with read
data, write done or error. A link reset answers every held request with an
error, keeps writes without data in the beat order until their beats come and
are discarded, and clears every count. The far side applies byte enables and
serves its requests in any order. The self-test runs random traffic with
link resets and checks each response against a flat memory that keeps, per
line, the values that request order allows. ``--bug free-waiting-write``
frees a write that lacks its beats at a link reset. All 20 seeds then fail
with stale read data, because the next write takes the old beats.

Broken variants
---------------

Each broken variant is a constant in its model. ``make model-bugs`` turned
each one on and got these counterexamples. The search runs on four threads,
so the number of states searched and the trace found first change from run
to run.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Variant
     - States
     - First failure
   * - link ``BUG_NO_QUIET``
     - 2,673,044
     - Our RX leaves its quiet period while a read return sent before the
       link reset is still in flight, and aligns on its line data, which
       holds the ALIGN pattern.
   * - link ``BUG_FREE_WAITING_WRITE``
     - 797
     - A write freed at a link reset leaves its beats behind, and the next
       write takes them.
   * - link ``BUG_FAR_WRITES_EARLY``
     - 779,516
     - The far side writes a cut line, whose last data flit is an ALIGN word,
       and a later read returns it.
   * - link ``BUG_UP_WITHOUT_ALIGNED``
     - 45,415
     - Our TX goes up without sending ALIGN with aligned 1, and the far side
       sees a request while it trains.
   * - link ``BUG_FAR_NO_QUIET``
     - 3,460
     - The far side restarts on its own, searches at once and aligns on line
       data that holds the ALIGN pattern.
   * - link ``BUG_TRAILING_ALIGN_RESTARTS``
     - 253,063
     - Every trailing ALIGN with aligned 1 after link up starts another link
       reset, so the link never stays up.
   * - link ``BUG_STICKY_ALIGNED``
     - 1,085,544
     - The far side counts an aligned 1 from before our second link reset,
       goes up, and then meets our request while it trains again.
   * - pipeline ``BUG_NO_RELEASE_BYPASS``
     - 742
     - A write compared in its line's release cycle waits on the released
       number for ever.
   * - pipeline ``BUG_EARLY_WRITE``
     - 100
     - A write issues with no beats in.
   * - pipeline ``BUG_NO_MARK``
     - 42,666
     - A ready entry short of a credit is overtaken twice by other entries
       of its group.

Decisions for the specification
-------------------------------

The checked configuration needs the rules below. The first four are not in
the interface document, or contradict it, and were found as counterexamples
of the first runs.

#. **Trailing ALIGN after link up.** The interface document makes every ALIGN
   word in header position a link error once the link is up, and has the far
   side drop everything on any ALIGN word. Each side keeps sending ALIGN with
   aligned 1 until it receives the other's, so a few of them always arrive
   after the receiver is up. The rule must be: once up, an ALIGN word with
   aligned 1 is ignored, and only aligned 0 is a restart (at both ends).
#. **Aligned 1 counts only as the latest word.** An ALIGN with aligned 0
   received after one with aligned 1 withdraws it. Without this, a far side
   that trains across our second link reset goes up on our old aligned 1.
   The ALIGN word on which a receiver aligns counts as received.
#. **At least one aligned 1 before up.** Each side must send at least one
   ALIGN with aligned 1 before it counts the link as up. Our RX can align
   directly on the far side's aligned 1 in the same cycle, and the far side
   would then never see ours.
#. **Quiet period on a far-side restart.** The document gives the quiet
   period to our RX only. A far side that restarts on its own must also
   discard its RX for 256 cycles before it searches, because line data in
   flight can hold the ALIGN pattern.
#. **A write is performed only after the check flit.** The far side must not
   write a line to memory until the flit after its fourth data flit is known
   not to be ALIGN. A far side that drops held requests on ALIGN does this
   by itself, as long as nothing is written before that flit.
#. **Completion credits.** The document returns a credit for each write done
   or error response. Only write completions spend the far side's credits,
   and errors come from reserved opcodes (no credit spent) or link resets
   (every credit cleared), so a credit should be returned for each write
   done response only. Otherwise a reserved opcode overfills the far side.
#. **Link up waits for missing beats.** Writes that lack their beats at a link
   reset keep their place, so the link comes up only after the fabric has
   delivered those beats. A fabric that holds write data back also holds
   the link down.
#. **Read-tag port conflict is known at select.** The read-tag memory is
   written in the format cycle after select. The RX decode must tell the
   select stage one cycle ahead that a lookup is coming, so that the read is
   held back at select, which is what the pipeline model checks.
#. **Starvation bound.** In the model, a ready entry is overtaken at most
   once on a resource it needs. The design's bound is the one that the
   interface page states for the mark.
#. **Request ready.** ``fab_req_ready`` is high only when a number will be
   free in the next cycle, counting the request in the input register and
   the numbers released this cycle.

Bench cases
-----------

Each counterexample and decision becomes a directed case in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Stimulus and check
   * - release lined up with same-line compare
     - A write to line X is compared in the cycle in which X's last entry is
       released. It issues without waiting, and the released number is not
       given out in that cycle.
   * - write data after the header
     - Write beats lag their header by 12 cycles. The write issues after its
       second beat, and a read of the line behind it returns the new data.
   * - writes without data at link reset
     - Two writes wait for beats when a link reset starts. Their beats are
       taken and discarded, each gets one error, the link comes up after the
       beats, and the next write takes only its own beats.
   * - second link reset during training
     - A second CTRL.LINK_RESET is written while the first one is in the
       aligned phase. The far-side model keeps old ALIGN words in flight, and
       no request is sent before both sides have trained again.
   * - trailing aligned ALIGN after link up
     - The far-side model sends five ALIGN words with aligned 1 after it
       received ours. No link error is raised and traffic starts.
   * - single aligned ALIGN
     - The far-side model aligns on our first ALIGN with aligned 1. The link
       still comes up on both sides.
   * - far side restarts mid-line
     - The far side restarts while it sends a read return and while we send
       a write whose data holds the ALIGN pattern. The read gets an error,
       the write is not performed, and no side aligns on line data.
   * - cut write line
     - A link reset starts after the second data flit of a write. The far
       side does not write the line, and the write gets an error.
   * - return for a free slot
     - The far-side model returns a slot that no read holds. STATUS bit 3 is
       set and a link reset follows.
   * - marked entry under a lowered limit
     - Group 5's limit drops from 8 to 4 while the far side holds six of its
       requests and then releases them one at a time. The far side never
       holds more than the limit in force, and every request completes.
   * - read issue against return lookup
     - A read becomes issuable in the cycle of a return header lookup. It
       issues one cycle later, and the read-tag memory holds the right entry.
   * - reserved opcode with the link up
     - A reserved opcode gets one error, and no completion credit is
       returned for it.
