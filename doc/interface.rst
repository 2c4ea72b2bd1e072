Galena-RMP interface
====================

Galena-RMP is the host end of one die-to-die memory link. This page gives what
is seen at its ports and registers: the fabric transfers, the link flits, the
APB registers, the resets and link training. It is written so that a
testbench can be built from it alone. Cycle numbers count core_clk rising
edges unless another clock is named.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 6 10 58

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     -
     - core clock, 850 MHz (1.176 ns)
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low, asserted asynchronously
   * - ``fab_req_valid``, ``fab_req_ready``
     - in, out
     - core_clk
     - request handshake
   * - ``fab_req_header[63:0]``
     - in
     - core_clk
     - line address 47:0, tag 59:48, opcode 63:60
   * - ``fab_wdata_valid``, ``fab_wdata_ready``
     - in, out
     - core_clk
     - write data handshake
   * - ``fab_wdata_data[255:0]``
     - in
     - core_clk
     - one half line (four 64-bit words)
   * - ``fab_wdata_strb[31:0]``
     - in
     - core_clk
     - byte enables of the half line, bit j for byte j
   * - ``fab_rsp_valid``, ``fab_rsp_ready``
     - out, in
     - core_clk
     - response handshake
   * - ``fab_rsp_data[255:0]``
     - out
     - core_clk
     - read data, one half line a beat
   * - ``fab_rsp_tag[11:0]``
     - out
     - core_clk
     - tag of the request answered
   * - ``fab_rsp_kind[1:0]``
     - out
     - core_clk
     - 0 read data, 1 write done, 2 error
   * - ``fab_rsp_last``
     - out
     - core_clk
     - last beat of the response
   * - ``rx_clk0``, ``rx_clk1``
     - in
     -
     - forwarded RX lane clocks, 800 MHz
   * - ``rx_data0[63:0]``, ``rx_data1[63:0]``
     - in
     - rx_clk<n>
     - RX lane words
   * - ``rx_rst_n0``, ``rx_rst_n1``
     - in
     - async
     - RX lane resets from the PHY, active low
   * - ``tx_fclk0``, ``tx_fclk1``
     - out
     -
     - forwarded TX clocks, core_clk inverted
   * - ``tx_data0[63:0]``, ``tx_data1[63:0]``
     - out
     - tx_fclk<n>
     - TX lane words
   * - ``pclk``, ``presetn``
     - in
     -
     - APB clock (100 MHz) and APB reset, active low, asserted asynchronously
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - pclk
     - APB3 control
   * - ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - pclk
     - APB3 address (byte address, word aligned) and write data
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - pclk
     - APB3 read data, ready and error
   * - ``scan_en``, ``scan_mode``
     - in
     -
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in_core[7:0]``, ``scan_out_core[7:0]``
     - in, out
     - core_clk
     - core scan chains
   * - ``scan_in_rx0[1:0]``, ``scan_out_rx0[1:0]``
     - in, out
     - rx_clk0
     - lane 0 scan chains
   * - ``scan_in_rx1[1:0]``, ``scan_out_rx1[1:0]``
     - in, out
     - rx_clk1
     - lane 1 scan chains
   * - ``scan_in_apb``, ``scan_out_apb``
     - in, out
     - pclk
     - APB scan chain

Scan outputs are driven low until scan insertion, and scan inputs are not read
by the RTL. In functional use ``scan_en`` and ``scan_mode`` must be 0.

Fabric side
-----------

Requests
~~~~~~~~

A request is transferred in a cycle in which ``fab_req_valid`` and
``fab_req_ready`` are both high. Addresses are line addresses of 64-byte
lines, so bit 0 of the line address is bit 6 of a byte address.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Request
   * - 4'h0
     - read one line
   * - 4'h1
     - write one line, full or partial; two data beats follow on the write
       data channel
   * - others
     - reserved: accepted, not sent on the link, answered with one error
       response. It holds a hazard entry until that response is on the bus.

Tags are the fabric's own. The port does not check them, so the fabric must
not reuse a tag before its response has arrived.

``fab_req_ready`` is low while ``core_rst_n`` is asserted, while the port
refills its configuration after a core reset, and while it lacks a hazard
entry number that is free for the next cycle. A
write whose beats are missing at a link reset holds its entry until they have
been taken, so a fabric that holds back write data also holds the link down.
A fabric that holds responses also holds the link down: the link comes up only
once the write-done and read responses due when the link reset started have
been taken and every error response of the link reset has been offered.
``fab_req_ready`` may also be low for one cycle after a request for internal
pipelining. A request whose header is on the bus when
ready is low simply waits.

Write data
~~~~~~~~~~

Each write carries exactly two beats, in the order of the write requests. Beat
0 holds words 0 to 3 of the line (bytes 0 to 31) and beat 1 holds words 4 to 7
(bytes 32 to 63). Word k of a beat is ``fab_wdata_data[64k+63:64k]`` and byte
j of the beat is enabled by ``fab_wdata_strb[j]``. A beat whose strobes are all
zero is legal. Bytes that are not enabled keep the far memory's old value.

``fab_wdata_ready`` is high only while an accepted write is still waiting for
beats, so the first beat of a write can be taken no earlier than the cycle
after its request is accepted. There is no tag on this channel, and the port
matches beats to writes by order alone. It therefore takes both beats of every
accepted write, also when that write is answered with an error because of a
link reset (see `Link reset`_). The beats of such a write are discarded.

A write is sent on the link only after both its beats are in the write
buffer, so late data delays only that write and the requests to the same line
behind it.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``fab_rsp_kind``
     - Response
     - Beats
   * - 0
     - read data: beat 0 holds words 0 to 3, beat 1 words 4 to 7,
       ``fab_rsp_last`` on beat 1
     - 2
   * - 1
     - write done, data zero
     - 1
   * - 2
     - error, for a read or a write that was not completed, or a reserved
       opcode, data zero
     - 1
   * - 3
     - never sent
     -

The two beats of a read are sent in consecutive transfers, with no other
response between them, but ``fab_rsp_valid`` may go low between them only if
the fabric has not yet taken beat 0. Once ``fab_rsp_valid`` is high, the beat
on the bus stays unchanged until it is taken. Responses to different tags come
in any order. Every accepted request gets exactly one response (one two-beat
read, one write done, or one error), also across link resets. Only
``core_rst_n`` ends requests without a response, and it must reset the fabric
with the port.

Ordering
~~~~~~~~

Two requests are to the same line when their 48-bit line addresses are equal.
The port never sends a request to the link while an earlier request to the
same line is outstanding, so read after write, write after write and write
after read are kept in request order. An earlier request is outstanding from
its acceptance until its return header (read) or write completion (write) has
been decoded from RX. Requests to different lines may be sent and answered in
any order. A request with a reserved opcode takes no place in its line's
order: it neither waits for earlier requests nor holds back later ones.

The cases in which requests meet on one line or one resource are:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two requests to one line in consecutive cycles
     - The second waits for the first: the first is allocated in its compare
       cycle, which is the cycle in which the second is accepted.
   * - A request compared in the cycle in which its line's last entry is
       released
     - The releasing entry is left out of the match, so the request has no
       predecessor and may issue at once. The released entry number is free
       again one cycle later.
   * - A write whose data beats lag its header
     - The write and every later request to its line wait. Other lines go on.
   * - Several entries issuable in one cycle
     - An entry is issuable when it is ready, its bank group has a credit, a
       read has a free return slot, and TX can take it. A write waits while an
       earlier write's WHDR and DATA flits are being sent, and one cycle more
       while reads wait to send their RHDR. A read waits while the TX read
       queue is full. One issuable entry is selected, round-robin from the
       entry after the last one selected, at most every second cycle (three in
       six cycles against the two that the rate needs).

       An entry that is ready but lacks a credit or a return slot is marked,
       in turn from the entry after the last one marked. While it is marked,
       no other entry may take a credit of its bank group and, for a read, no
       other read may take the last free return slot. It issues as soon as
       those are there. No entry of a group whose limit is 0 is marked, and a
       mark is dropped when its group's limit is set to 0. While one bank
       group alone is short and its limit is 1, fewer than HAZARD_ENTRIES later
       requests of that group are sent before a waiting entry of it.
   * - A read issue and a return header lookup in the same cycle on the
       one-port read-tag memory
     - The lookup wins, and the read waits a cycle.
   * - A release, a write completion and a read return in one RX flit
     - All are taken in the same cycle. RX never stalls.
   * - Return slots all in use
     - Reads wait. Writes go on, except those of the bank group of a read
       that is marked for a slot.
   * - Write-buffer lines
     - The line of a write is its hazard entry number, so a line is free
       whenever its entry is. Lines 48 to 63 are unused at 48 entries.
   * - Group credits used up (credits in use equal the limit)
     - Entries of that group wait. Other groups go on.
   * - Completion credits
     - The far side holds 16 at the end of training, and we return them in
       RHDR flits as write-done responses leave on the fabric.

Bank groups
~~~~~~~~~~~

The bank group of a request is line address bits 2:0, so consecutive lines
fall in consecutive groups.

Link
----

Lanes and flits
~~~~~~~~~~~~~~~

A flit is 128 bits. Lane 0 carries bits 63:0 and lane 1 carries bits 127:64,
one flit a clock on each direction. TX words change on the falling edge of
tx_fclk<n> at the pins, and the far side samples on its rising edge. RX words
change 150 to 550 ps after the rising edge of rx_clk<n> at the pins, and the
port captures them on the next rising edge.

A flit is either a header or a data flit. A data flit carries line data in all
128 bits, so its kind is known only from its position: exactly four data flits
follow a WHDR on TX and a read-return HDR on RX. Every other flit is in header
position. Data flit k (0 to 3) of a line carries word 2k on lane 0 and word
2k+1 on lane 1.

Header kinds are in bits 3:0 of lane 0, except ALIGN, which is recognized on
each lane alone.

.. list-table::
   :header-rows: 1

   * - Bits 3:0
     - Kind
     - Direction
   * - 4'h0
     - IDLE, all other bits zero
     - both
   * - 4'h1
     - WHDR, one write header, four data flits follow
     - TX
   * - 4'h2
     - RHDR, up to two read headers and a completion credit return
     - TX
   * - 4'h3
     - HDR, read return, write completions and group credits
     - RX
   * - 4'hF
     - ALIGN, see below
     - both

ALIGN
~~~~~

Each lane word of an ALIGN flit is on its own an ALIGN word:

.. list-table::
   :header-rows: 1

   * - Lane bits
     - Field
   * - 3:0
     - 4'hF
   * - 7:4
     - sequence number, one more (mod 16) on each ALIGN flit, equal on both
       lanes of one flit
   * - 8
     - aligned: the sender's RX has aligned
   * - 15:9
     - zero
   * - 63:16
     - 48'h5A3C_96E1_0F87

A word is an ALIGN word when bits 3:0 and 63:16 match. ALIGN is recognized
only in header position, so any line data is safe on the link. The reset value
of both TX output registers is an ALIGN word with sequence 0 and aligned 0.
That word repeats while the core is in reset, which lasts up to four cycles
after ``core_rst_n`` rises, so the sequence number advances only on the ALIGN
flits that follow.

WHDR (TX)
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - 4'h1
   * - 9:4
     - link tag, the hazard entry number of the write
   * - 57:10
     - line address
   * - 63:58
     - zero
   * - 127:64
     - 64 byte enables of the line, bit i for byte i

RHDR (TX)
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - 4'h2
   * - 7:4
     - completion credits returned, 0 to 15
   * - 8
     - read 0 valid
   * - 14:9
     - read 0 link tag, its return slot
   * - 62:15
     - read 0 line address
   * - 63
     - read 1 valid
   * - 69:64
     - read 1 link tag
   * - 117:70
     - read 1 line address
   * - 127:118
     - zero

An RHDR may carry no read, only credits. Read 1 is valid only when read 0 is.

HDR (RX)
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - 4'h3
   * - 4
     - read return valid, four data flits follow
   * - 10:5
     - read return slot
   * - 11
     - write completion 0 valid
   * - 17:12
     - write completion 0 link tag
   * - 18
     - write completion 1 valid
   * - 24:19
     - write completion 1 link tag
   * - 25
     - zero, not checked
   * - 41:26
     - group credits returned, 2 bits a group, group g at bits 27+2g:26+2g
   * - 127:42
     - zero, not checked

Credits and slots
~~~~~~~~~~~~~~~~~

Each bank group has a credit limit (register CREDIT_LIMIT) and a count of
credits in use. A request of group g is sent only while the count is below
the limit, and sending it adds one. Each credit that the far side returns in
an HDR takes one off. A new limit applies from the cycle after the core has
it, so a lower limit holds back issue until enough credits return, and the far
side never holds more requests of a group than the limit in force when each
was sent.

A read also takes one of 64 return slots at issue. The slot is its link tag,
and the far side echoes it in the return HDR. The slot is freed when the
fabric takes beat 1 of the read data (or the error response).

The far side sends a write completion only while it holds a completion credit,
and spends one on each. The port gives one back in an RHDR for each write
done response that leaves on the fabric, up to 15 in one RHDR. Error
responses return none, since the far side spent nothing on them.

Read-tag memory
~~~~~~~~~~~~~~~

The 64 x 28 memory is addressed by return slot and written at read issue.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - fabric tag
   * - 17:12
     - hazard entry
   * - 20:18
     - bank group
   * - 27:21
     - zero, reserved

Errors on RX
~~~~~~~~~~~~

Each field of a header is checked on its own, and any failure below, once
the link is up, is a link error and starts a link reset:

* a header-position flit with an unknown kind, or an ALIGN word with aligned
  0 in header position on either lane (the far side restarted). An ALIGN flit
  with aligned 1 on both lanes in header position is ignored, since the far
  side sends those until it has seen ours, and some arrive after the link is
  up. An ALIGN word on one lane only is a link error;
* a read return for a free return slot, or for a slot whose return header has
  already arrived;
* a write completion for an entry that is not a sent write;
* a credit return for a group with no credit in use;
* a write completion with no completion credit out. The write it names, if
  it was sent, still gets write done;
* a line whose fourth data flit is followed by an ALIGN word. The read is not
  delivered and gets its error response with the rest;
* a lane FIFO overflow, for example in the other lane when one lane clock
  stops while the link is up, which also sets that lane's error bit.

Writing 1 to CTRL.LINK_RESET also starts a link reset.

Latency
~~~~~~~

Without contention a request reaches the TX pins as a header flit in the 5th
or 6th cycle after its acceptance, inside the limit of 7. The RX release
latency is 8 core cycles: an HDR at the RX pins releases its hazard entries at
most 8 core cycles after the rx_clk edge that captures it. The round trip of
an entry is its lifetime, from acceptance to release.

Link reset
~~~~~~~~~~

Every reset ends in a link reset, and so does every link error. It has four
phases.

#. Quiet, 256 cycles, longer than the longest link round trip (the far side
   answers an ALIGN within 60 cycles, and each direction takes at most 60).
   TX sends ALIGN with aligned 0. RX pops and discards every word, so that no
   flit sent before the far side saw our ALIGN can be taken for a new one.
#. Search. RX pops each lane alone until its head word is an ALIGN word. When
   both heads are ALIGN words, the lane whose sequence number is behind is
   popped until they are equal. The lanes are then aligned and are popped
   together from then on.
#. Aligned. TX sends ALIGN with aligned 1, at least once. The far side's
   aligned bit is taken from its latest ALIGN, counting the one that RX
   aligned on, so an aligned 0 withdraws an earlier aligned 1. When the latest
   ALIGN on both lanes has aligned 1 and every entry, slot and count of the
   old link has been cleared, the link is up and TX starts with IDLE. If the two
   lanes' heads stop matching here (one ALIGN word and one not, or unequal
   sequence numbers), a new link reset starts at the quiet phase.
#. Up. Normal traffic.

The search aligns lanes that are up to seven words apart. Each link reset,
including the one that follows a core reset, adds one to LINK_RESETS, and a
lane reset held for a long time counts once. A restart of training is a new
link reset and is counted in the same way, whether it comes from the aligned
phase because the lanes stopped matching, or from the quiet or search phase,
for example on a write to CTRL.LINK_RESET. A write to CTRL.LINK_RESET while a
lane reset is held has no effect and is not counted.

From the start of the quiet phase until the link is up, no request is sent.
Every request that holds a hazard entry, sent or not, gets exactly one
response. A read whose line was confirmed by its check flit before the link
reset started gets either its data or an error response, and one whose
response has begun always gets its data. A read whose line was not confirmed
gets an error response, as does every other request.
A write whose beats are still missing keeps its place in the data order: its
remaining beats are taken and discarded, and only then is its error response
sent and its entry freed. Every entry that was in use when the link reset started, every return slot,
credit count and completion credit is cleared before the link is up. Requests
that arrive during the link reset are accepted while entries are free, and
wait for the link.

The far side must, on an ALIGN word in header position, drop every request it
holds and every credit or completion it owes, send ALIGN with aligned 0 until
its RX has aligned on our ALIGN, then ALIGN with aligned 1, at least once and
until it has received ALIGN with aligned 1, and then start with IDLE. It
accepts a write line only if the flit after its fourth data flit is not ALIGN. After training
it owes nothing, holds 16 completion credits, and has no request of any group.
A far side that restarts on its own keeps a quiet period of its own before it
searches for our ALIGN, so that it cannot align on line data that happens to
hold the ALIGN pattern, and a write line is written to its memory only once
the flit after the fourth data flit has been seen.

Registers
---------

APB3, 32-bit registers at word addresses. An access ends with PSLVERR for an
unknown address (including one with ``apb_paddr[1:0]`` not zero), a write to a
read-only register, and any access while the core is in reset. The APB side
learns that the core has left reset through a reset synchronizer, so accesses
end with PSLVERR until up to 8 pclk cycles after ``core_rst_n`` rises. Reads with PSLVERR return zero.
A write that ends with PSLVERR changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 10 16 6 68

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 7:0 hazard entries (HAZARD_ENTRIES), 15:8 return slots (64), 23:16
       write-buffer lines (64), 31:24 version (1)
   * - 0x004
     - CTRL
     - RW
     - 0 ISSUE_EN (reset 1): requests are sent only while set. 1 LINK_RESET:
       write 1 to start a link reset, reads 0. Others zero.
   * - 0x008
     - CREDIT_LIMIT
     - RW
     - limit of group g at bits 4g+3:4g, 0 to 15, reset 4 in every group
   * - 0x00C
     - STATUS
     - RO
     - 0 link up, 1 lane 0 FIFO error, 2 lane 1 FIFO error, 3 link error
       seen, 15:8 hazard entries in use, 23:16 return slots in use. Bits 3:1
       are sticky until a core reset.
   * - 0x010
     - LINK_RESETS
     - RO
     - 15:0 count of link resets since core reset, saturating
   * - 0x014
     - CREDITS_IN_USE
     - RO
     - count of group g at bits 4g+3:4g

CTRL.ISSUE_EN and CREDIT_LIMIT are the configuration. Each access crosses to
the core by a request and acknowledge handshake with held data, so PREADY is
low for a few cycles of each clock on every access. A read returns the core's
value at the time the core takes the request.

Resets
------

Each reset is asserted asynchronously at the port. Inside the block it is
passed through a reset synchronizer and two more flip-flops in every clock
domain that it reaches, so both its assertion and its release act on the
synchronous logic within four rising edges of that domain's clock. A reset must
therefore stay low for at least eight rising edges of every clock that it
reaches, with those clocks running. The configuration is kept in two copies, one in each
domain, each with a valid bit that its own reset clears.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Alone, it does this
   * - core_rst_n
     - Clears all core state and the core's configuration copy, and holds both
       RX lanes' write sides and the aligner in reset. Meanwhile
       ``fab_req_ready``, ``fab_wdata_ready`` and ``fab_rsp_valid`` are low,
       TX sends the ALIGN reset word, and APB accesses end with PSLVERR. After
       release the core refills its configuration from the APB side, with
       ``fab_req_ready`` low, while the link reset that follows the core reset
       runs.
   * - rx_rst_n0, rx_rst_n1
     - Either one holds both lanes' write sides and the aligner in reset, and
       starts a link reset that lasts at least until it is released. The
       fabric side stays open as the link reset describes.
   * - presetn
     - Resets the APB side and its configuration copy. The APB side then
       refills its copy from the core, holding PREADY low on any access
       meanwhile. The core keeps its configuration and goes on.

The clocks pclk, rx_clk0 and rx_clk1 must run through every reset, since the
configuration refill needs pclk and the lane FIFOs clear both pointers
together. While presetn is held, a core that has left reset has no
configuration to refill from, so ``fab_req_ready`` stays low until presetn
ends, and both sides then load the reset values.

If neither copy is valid, as after both resets together or after resets in
close succession that each clear one copy before the refill completes, both
sides load the reset values. Each handshake's request and acknowledge toggles
are cleared by the reset of either domain.
