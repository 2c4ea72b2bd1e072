Galena-RMP plan
===============

Galena-RMP is the host end of one die-to-die memory link on a compute chiplet.
It takes line reads and writes from the fabric on its north edge, holds back
every request whose line still has an earlier request in flight, and sends the
rest to the memory die as 128-bit flits on two 64-bit TX lanes along its south
edge. The memory die answers on two RX lanes with read data, write completions
and bank-group credits, and the port passes the answers back to the fabric.
The block is flat in ASAP7 (M1 to M7) with about 49,000 cells and 18 SRAM
macros, and core_clk runs at 850 MHz (1.176 ns). What is seen at the ports and
registers is specified in the Galena-RMP interface page, and this page does
not repeat it.

Units
-----

=====================  =====================  ===============  ===========================================
Unit                   Module                 Cells (flops)    Contents
=====================  =====================  ===============  ===========================================
RX lanes (two)         ``rmp_rx_lane``        7,000 (2,300)    capture register on rx_clk<n>, 16-word FIFO
                                                               in flip-flops, Gray pointers, write-side reset
Alignment and decode   ``rmp_rx_align``,      2,000 (400)      link training phases, joint pop of both
                       ``rmp_rx_decode``                       lanes, header decode, read-tag lookup,
                                                               release register
Hazard table           ``rmp_hazard_table``   14,000 (3,900)   HAZARD_ENTRIES entries (planned 48, 32 to
                                                               48 accepted) of line address, opcode,
                                                               fabric tag, write-buffer line, data-ready
                                                               bit, state, tail bit, predecessor index
Credit and issue       ``rmp_issue``          4,000 (400)      credits in use per group, return-slot free
                                                               list, mark register, round-robin select,
                                                               format stage, read-tag macro
Write buffer           ``rmp_write_buffer``   5,000 (900)      fabric input registers, line free list,
                                                               data-order queue, data and strobe macros
Read return buffer     ``rmp_read_buffer``    5,000 (900)      return macros, response queue
TX packer              ``rmp_tx_packer``      4,000 (600)      header queue, RHDR pairing, all TX flit
                                                               kinds, completion credit count, TX flit and
                                                               output registers, forwarded clocks
APB                    ``rmp_apb_regs``       1,500 (400)      APB3 slave, APB configuration copy,
                                                               handshakes with held data
=====================  =====================  ===============  ===========================================

Every cell that is not plain logic sits behind a wrapper:
``rmp_sram_1r1w_64x64``, ``rmp_sram_1rw_64x28``, ``rmp_clock_gate`` (ICGx1
with SE on ``scan_en``), ``rmp_sync``, ``rmp_reset_sync`` and
``rmp_clock_forward``. Synthesis should give about 42,500 cells with 9,800
flip-flops, and hold, scan, clock tree and repair buffers add about 10,000,
so about 52,500 are placed. The planned size of the sign-off limits is the
synthesized count at the largest HAZARD_ENTRIES (48), which the first synthesis
measured at 41,781 cells, and the limits set it at 42,000. The size check
allows 1.5 times the setting, so at most 63,000 synthesized cells pass.

Request pipeline
----------------

We count core_clk rising edges from the edge that transfers the request (edge
0). Each row names the register loaded at that edge.

====  ========  ===================  ===============================================
Edge  Stage     Place                Work in the cycle before the edge
====  ========  ===================  ===============================================
0     accept    centre, north end    header into the input register, and a write
                                     takes a write-buffer line and joins the
                                     data-order queue
1     compare   hazard table         compare with every tail entry, allocate the
                                     entry with its predecessor index, or as ready
2     select    issue                round-robin choice among eligible entries,
                                     credit taken, return slot taken for a read
3     format    issue                header fields registered, read-tag macro
                                     written (read) or strobe macro read (write)
4     flit      centre, south end    RHDR or WHDR into the TX flit register
5     output    TX rows              TX output registers, word at the pins at the
                                     falling edge of tx_fclk<n>
====  ========  ===================  ===============================================

Without contention the header is at the TX pins from edge 5. A plain register
between format and flit is held in reserve for the north to south wire. It is
added only if the first placement cannot close that path, and the header then
reaches the pins at edge 6. Both are inside the limit of 7. A write's four DATA
flits follow its header without a gap. The data macros of words 2k and 2k+1
are read at edge 4+k, and DATA flit k is at the pins from edge 6+k.

The compare cycle should be the longest core path. The new address fans out to
2,304 comparator inputs, followed by 48 compares of 48 bits, a 48-way OR and
the entry write, about 550 ps against 1.176 ns.

Write beats are matched to writes by the data-order queue. Each beat is
written one edge after it is taken, beat 0 into data macros 0 to 3 and the low
half of the strobe macro, beat 1 into macros 4 to 7 and the high half. The edge
that writes beat 1 sets the entry's data-ready bit.

RX path
-------

The RX path never stalls. Each word is captured next to its pins, crosses in
its lane FIFO and is popped together with the other lane's word once the link
is aligned. R0 and R1 are rx_clk<n> edges, and core edges count from R0.

============  ==============================================================
Edge          Register
============  ==============================================================
R0            capture register next to the RX pins
R1            FIFO word written, Gray write pointer advanced
3 at most     first synchronizer stage of the write pointer
4             second synchronizer stage
5             both lanes popped into the aligned flit register
6             decode register, read-tag macro read for a return header
7             release register (one read entry from the read-tag word, up to
              two write entries from the HDR)
8             entries cleared, successors ready, numbers back on the free list
============  ==============================================================

The pointer is stable 1.25 + 0.4 = 1.65 ns after R0, and the third core edge
after R0 comes at least 2 x 1.176 = 2.35 ns after it, so that edge always sees
the new pointer. This is the release latency of 8 core cycles on the interface
page. The lookup reads all 28 bits of the read-tag word once, and the fabric
tag travels with the slot into the response queue. DATA flit k of a return is
written into return macros 2k and 2k+1 at its slot, and the read joins the
response queue when its fourth DATA flit is written. A write-done response
takes its fabric tag from the entry in the release cycle.

Hazard table and issue
----------------------

An entry is free, waiting for a predecessor, ready, or sent. These rules are
the whole of the ordering logic, and the pipeline model checks them cycle by
cycle.

#. The compare takes one cycle. Only tail entries (the youngest entry of each
   line) take part, so a match gives exactly one predecessor index. The new
   entry becomes the tail, and the old tail loses its tail bit at the same
   edge.
#. Entries named by the release register are left out of the compare in that
   cycle. A request that arrives as its predecessor leaves finds no
   predecessor and is ready at once. The release comes from a register, so it
   adds nothing to the compare path.
#. A released number joins the free list at the edge that clears its entry,
   one cycle after the release cycle, so it is never given to a request that
   is compared while it is still being released.
#. A write is ready only when its data-ready bit is set, because its four DATA
   flits must follow its WHDR on consecutive cycles.
#. An entry is eligible when it is ready, ``CTRL.ISSUE_EN`` is set, the link is
   up and its group count is below its limit. A read also needs a free return
   slot, room in the TX read queue and a cycle in which the aligner is not
   loading a return header, because that header's lookup takes the one port of
   the read-tag macro at the edge at which the read would write it. A write
   needs the TX lanes free of an earlier write's WHDR and four DATA flits, and
   one cycle more while reads wait to send their RHDR. One entry issues per
   cycle, round-robin by entry number from the entry after the last winner.
#. The mark register holds at most one entry and has a rotation pointer of its
   own, which moves only when an entry is marked. When the mark is empty, the
   first ready entry after the last one marked that lacks a credit or a slot is
   marked, whether or not TX could take it, unless its group's limit is 0.
   While it is marked, no other entry of its group is eligible, and if it is a
   read, no other read may take the last free slot. It wins as soon as it is
   eligible, and the mark then moves on. A mark whose group's limit is set to
   0 is dropped.

For example, group G has a limit of one credit, entries 10 and 20 are ready in
G, and the mark pointer is at 16. Entry 20 is marked and issues with the next
credit. The mark moves on to entry 10, so G's following credit goes to entry 10
even if entry 20 has been refilled by then. The mark must not follow the issue
pointer, which every issue of every group moves: with reads of other groups
issuing between G's credits, the mark would keep landing on the same few
entries of G and pass entry 10 over for as long as the fabric keeps G's other
entries filled. With its own pointer the mark reaches each waiting entry of G
in turn, so while G alone is short at a limit of 1, fewer than HAZARD_ENTRIES
later requests of G are sent before any waiting entry of G (``+test=random``).

Memories
--------

=============  =====  ========================  ===========  ====================================
Group          Count  Macro                     Address      Word
=============  =====  ========================  ===========  ====================================
Write data     8      fakeregfile_64x64 (1R1W)  line         word k of the line in macro k
                                                             (wmask tied high)
Write strobes  1      fakeregfile_64x64 (1R1W)  line         bit i enables byte i, written by
                                                             halves through wmask
Read return    8      fakeregfile_64x64 (1R1W)  return slot  word k of the line in macro k
Read tags      1      fakeram7_64x28 (1RW)      return slot  fields as in the interface page
=============  =====  ========================  ===========  ====================================

Word k of a line is fabric beat k/4 at bits 64(k mod 4)+63 to 64(k mod 4), and
DATA flit k/2 on lane k mod 2. Both clock pins of every macro are on core_clk.
Every macro is timed with the kit's own Liberty model of its master, read
where the kit installs it (``lib/NLDM/fakeregfile_64x64.lib`` and
``lib/NLDM/fakeram7_64x28.lib`` of the ASAP7 platform), in synthesis, every
flow stage, the hand-off views and sign-off. Both models are typical only, so
the constraints derate them by 10% (0.218 ns read becomes 0.24 ns), and every
figure resting on them is an estimate. Each macro input needs 50 ps of hold at
each corner.

The read return buffer takes both beats of a read from the return macros'
outputs after the read cycle, so each of them must hold its read data until
its next read, also while its write port writes. The beats may be taken any
number of cycles later under back-pressure, and a memory that does not hold
its output would return wrong read data without any error.

Releases 1.0 and 1.0.1 timed the 17 register files with an edited copy of the
kit's fakeregfile_64x64 model instead, kept in the repository until release
1.1. It had the kit's pins and its 50 ps setup and hold, but lighter pins and
a load-dependent read delay:

======================  ====================  ===========================
Item                    Kit's model           Edited copy (1.0, 1.0.1)
======================  ====================  ===========================
rclk, wclk capacitance  25 fF                 4 fF
other input pins        5 fF                  1.2 fF
rdata_out delay         0.218 ns at any load  0.218 to 0.276 ns with load
rdata_out max load      0.5 pF                0.1 pF
min_period              0.157 ns              0.400 ns, pulse widths added
clock pin energy        1.345 (both clocks)   0.900 (rclk), 1.100 (wclk)
area                    229.324 um²           234.080 um²
======================  ====================  ===========================

So the figures of those two releases that touch a register file (its clock
pins' load on the tree, the fanout of write data and addresses, hold at its
inputs and its power) rest on a model that the kit does not provide. The tag
RAM was always timed with the kit's model.

Clocks and crossings
--------------------

==================  ============================  ========  ==================================
Clock               Source                        Period    Relation
==================  ============================  ========  ==================================
core_clk            west edge, mid-height         1.176 ns  main
rx_clk0, rx_clk1    south edge, lane centres      1.25 ns   common source, unknown phase,
                                                            asynchronous to all others and
                                                            to each other
tx_fclk0, tx_fclk1  core_clk inverted, per lane   1.176 ns  synchronous to core_clk
pclk                west edge                     10 ns     asynchronous
==================  ============================  ========  ==================================

===================================  ===================  ===========================  =======
Crossing                             Direction            Scheme                       Bound
===================================  ===================  ===========================  =======
RX write pointer, 5-bit Gray         rx_clk<n> to core    two-stage synchronizer       0.4 ns
RX read pointer, 5-bit Gray          core to rx_clk<n>    two-stage synchronizer       0.4 ns
FIFO words                           rx_clk<n> to core    held, read behind the        0.6 ns
                                                          synchronized pointer
lane status, one merged bit a lane   rx_clk<n> to core    two-stage synchronizer       0.6 ns
APB request toggle and held data     pclk to core         handshake                    0.6 ns
APB acknowledge toggle, held data    core to pclk         handshake                    0.6 ns
resets                               into every domain    reset synchronizers          0.6 ns
===================================  ===================  ===========================  =======

Every crossing gets ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``. There are no clock groups, because a clock group
would remove the delay bound as well. Bounding each Gray bit at 0.4 ns keeps
both the 600 ps delay and the 400 ps spread between bits. Synchronizers have
two stages.

Modes
-----

In ``func`` the clocks run as above with ``scan_en`` and ``scan_mode`` at 0.
In ``shift``, core_clk, rx_clk0, rx_clk1 and pclk all run at 10 ns, and
``scan_en`` and ``scan_mode`` are set to 1 by case analysis. There is one
chain set per domain, with eight core chains, two for each RX lane and one
for APB. No chain ends on the first stage of a synchronizer.

Resets
------

No ASAP7 scan flop has an asynchronous reset, so every functional flip-flop
uses a synchronous reset, and only the reset synchronizers are asynchronous.
A synchronizer (``rmp_reset_sync``) asserts asynchronously and releases after
two edges, and two plain flip-flops follow it before any synchronous reset.
Logic therefore enters and leaves reset at a clock edge, four edges after its
reset input changes, and a reset never changes inside the setup window of the
logic that uses it. ``scan_mode`` holds every synchronizer output inactive.
Each reset must stay low for at least four edges of every clock it reaches
while that clock runs.

====================================  =================  ==========================================
Reset inputs (combined)               Clock              Drives
====================================  =================  ==========================================
core_rst_n                            core_clk           all core logic and the core configuration
                                                         copy
rx_rst_n0, rx_rst_n1                  core_clk           aligner, start of a link reset
core_rst_n, rx_rst_n0, rx_rst_n1      rx_clk0, rx_clk1   both lanes' write sides
presetn                               pclk               APB side and its configuration copy
core_rst_n                            pclk               PSLVERR while the core is in reset
presetn, core_rst_n                   core_clk, pclk     both handshakes' request and acknowledge
                                                         toggles
====================================  =================  ==========================================

Where a row names several inputs, they are combined before the synchronizer,
so any one of them resets the logic. What each reset does alone, the valid
bits of the two configuration copies and the link reset that follows every
reset are specified in the interface page.

Floorplan
---------

The die is 197.64 x 98.82 um, exactly 2:1, and the core is inset 1.62 um
(six rows) on every side for the pins, which leaves 194.40 x 95.58 um (3,600
sites by 354 rows). Coordinates are in um from the south-west corner of the
die, and the figures below are those of run clean_21, since the macro script
sizes the centre column from each synthesized netlist.

=============  ==================  =============  ===============================================
Region         x                   y              Contents
=============  ==================  =============  ===============================================
west half      1.62-68.15          25.92-81.95    pairs 0/4 and 2/6, three channels, APB block at
                                                  the west edge
centre column  68.15-129.49        1.62-97.20     request input register and hazard table under
                                                  the request pins, issue logic, strobe and
                                                  read-tag macros, then aligner, decoder and
                                                  header path at the south end
east half      129.49-196.02       25.92-81.95    pairs 3/7 and 1/5
north strip    both halves         81.95-97.20    fabric input and response registers, each
                                                  64-bit slice over its pair
south strip    both halves         1.62-25.92     RX capture registers and FIFOs, the TX output
                                                  rows and the TX flit register under each lane's
                                                  pins
=============  ==================  =============  ===============================================

A column is the write-data macro of word k standing on the read-return macro
of the same word, 56 um high. Fabric bits 63:0 carry word 0 in one beat and
word 4 in the other, so columns k and k+4 stand back to back under one fabric
slice. Both macro types have all their pins on one vertical M4 edge (west in
R0), so they stand upright. The west column of a pair is R0 and the east
column MY, and each pin edge faces a channel or the centre column. The outer
pairs hold words 0/4 and 1/5 and the inner pairs 2/6 and 3/7, so the two
words of every DATA flit come from mirror-image columns.

=========================  ==============  ==================================================
Macros                     x               Notes
=========================  ==============  ==================================================
columns 0 (R0), 4 (MY)     12.64-29.36     channels of 11.03 um between the west edge, the
columns 2 (R0), 6 (MY)     40.39-57.11     two pairs and the centre column
columns 3 (R0), 7 (MY)     129.49-146.21   against the centre column, whose cells serve
                                           column 3's pin edge
columns 1 (R0), 5 (MY)     157.25-173.97   11.03 um east of pair 3/7, with 22.05 um to the
                                           core's east edge
strobe macro (R0)          91.53-99.89     foot of the macro field, pins facing the issue
                                           logic
read-tag macro (R0)        91.53-106.16    on top of the strobe macro, pins likewise
=========================  ==============  ==================================================

The macro script finds the macros by master and instance name. It sizes the
centre column from the registers of the hazard table and issue units and the
gates in their fan-in cones at the start utilization (2,832 um2 in run
clean_21, which gives 61.34 um), splits the rest into the two halves, snaps
the macros to the site grid and stops with an error if a channel comes out
under 10 um. The field's foot lies at 60% of the rows that the 56 um field
leaves free (the south share), snapped to 2.16 um, which puts it at y = 25.92,
because the south strip holds the RX FIFOs, the TX rows and the decoder. Each
column edge carries about 160 macro inputs, whose hold buffers go into the
channel in front of it.

=====  ======================================================  ===========================================
Edge   Pins                                                    Placement
=====  ======================================================  ===========================================
north  slice k of ``fab_wdata_data`` and ``fab_rsp_data``      over pair k/k+4, 136 pins a slice, M5:
       (bits 64k+63:64k) and its eight ``fab_wdata_strb``      slice 0 from x = 7.7 to 34.8, 2 from 35.1
       bits, interleaved byte by byte                          to 62.3, 3 from 124.4 to 151.5 and 1 from
                                                               151.9 to 179.0
north  ``fab_req_*``, the data and response handshakes,        over the centre column (``fab_req_*`` from
       ``fab_rsp_tag``, ``fab_rsp_kind``, ``fab_rsp_last``     x = 62.9 to 110.2), 85 pins, M5
south  for lane n, ``tx_fclk<n>``, ``rx_clk<n>`` and           131 pins a lane on M5 at a 0.6 um pitch,
       ``rx_rst_n<n>`` near the lane centre (``rx_clk0`` at    lane 0 from x = 10.2 to 88.6 and lane 1
       x = 49.40, ``tx_fclk0`` at 50.03, ``rx_clk1`` at        from 109.0 to 187.5
       148.24, ``tx_fclk1`` at 148.81), TX and RX data
       interleaved around them
west   ``core_clk`` (y = 50.41) and ``core_rst_n`` at          113 pins on M4
       mid-height, ``pclk``, ``presetn`` and APB below,
       scan above
east   none
=====  ======================================================  ===========================================

The generated pin map gives every pin group's position in the final layout.

Clock tree
----------

The core_clk pin is at the west edge at mid-height. A BUFx24 root buffer at
the pin drives the trunk to the centre of the core, where four BUFx24 buffers
stand side by side, one for each quadrant, so that each drives only the wire
to its own quadrant. At the middle of each quadrant the tree has two taps: a
register tap (a BUFx16f behind a BUFx12f delay buffer) for the flip-flops and
macro clock pins, and a gate tap (a BUFx16f) for the clock gates. Each sink
goes to the nearest tap of its kind, so the gates are clocked a buffer ahead
of the flops and their own delay is made up. The tree builder then grows leaf
trees under the eight taps and under every clock gate, in clusters of up to 10
sinks. Each macro clock pin goes on the leaf of a register tap whose feeding
buffer stands nearest the macro, so registers and macros see one insertion
delay that matches the fabric neighbour's tree. Clock nets are routed on M4 to
M7.

Insertion from the core_clk pin to every register and macro clock pin must
stay under 350 ps at SS, with skew under 80 ps. In run clean_21 it is 215.4
to 269.8 ps at SS (skew 54.5 ps) and 151.4 to 200.5 ps at FF (49.1 ps), over
6,740 sinks, and the insertion budget below shows where it goes.

Each lane's 64 TX output registers sit in cell rows directly under their pins.
``rmp_clock_forward`` takes core_clk near the lane centre, inverts it and
delays it through three buffers to drive ``tx_fclk<n>``. After routing, the
flow picks the threshold flavour of those four cells that centres the
forwarded edge in the lane's data window at both corners. Each rx_clk has its
own root buffer at its pin, with a register tap and a gate tap under it, and
stays under 80 ps of skew to the capture registers next to the pins and the
FIFO.

Power grid
----------

The grid has M1 and M2 followpin rails (0.018 um at a 0.54 um pitch), M5
straps of 0.12 um and M6 straps of 0.288 um, both at a 5.4 um pitch, and M7
straps of 0.544 um at a 10.8 um pitch, which are also the block's supply pins.
Over each macro, M5 straps at a 2.16 um pitch reach its M4 rails and connect to
the M6 straps above. Every one of a macro's 37 M4 rails (18 VDD, 19 VSS in a
register file) must have a via from those straps. The two rows of register
files stand 32 nm apart, so each macro's grid reaches above and below it only
to half the gap: a grid that reached a full halo into its neighbour's had its
straps cut there, and the three rails beside the gap were left without a via.
Static drop must stay under 2% per rail (14 mV at 0.7 V) with 3 mW per macro,
which is 4.3 mA per macro. A data macro is 8.36 um wide, so three straps of
each net cross it, each carrying about 1.4 mA. Sign-off adds each macro's
clock and pin energy from its Liberty model to those 3 mW (7.7 mW a register
file with the kit's model at 850 MHz, in run final_13).

Sizes and margins
-----------------

Area and outline
~~~~~~~~~~~~~~~~

Macro sizes are from the kit's LEF. A scan flip-flop (SDFHx1) is 1.35 x 0.27
um and a hold buffer (HB1xp67) 0.216 x 0.27 um. We take 0.10 um² as the mean
of the other synthesized cells and 0.06 um² for the added buffers.

=====================================  ==================  ========
Item                                   Arithmetic          um²
=====================================  ==================  ========
flip-flops                             9,800 x 0.3645      3,572
other synthesized cells                32,700 x 0.10       3,270
hold, scan, tree and repair buffers    10,000 x 0.06       600
fakeregfile_64x64, 8.36 x 28 um        17 x 234.1          3,979
fakeram7_64x28, 14.63 x 6 um           1 x 87.8            88
total                                                      11,509
core at 54%                            11,509 / 0.54       21,313
measured, first synthesis              cells and macros    9,877
=====================================  ==================  ========

At 2:1 with the 2.16 um margin, the die height h solves (2h - 4.32)(h - 4.32)
= 21,313, which gives h = 106.47 um. Rounded to two rows, the die is 212.76 x
106.38 um and the core 208.44 x 102.06 = 21,273 um², 54.1% on this estimate.
The first synthesis (41,781 cells at 48 entries, run synth_h48_first of the
run table) came out smaller than this estimate, and the outline followed the
synthesized area, not the estimate. In run place_4 the cells take 5,767 um² and
the macros 4,067 um², so the core is 18,269 um² at 53.8% and the die 197.64 x
98.82 um, exactly 2:1. That outline was fixed at RTL freeze: the die area
(19,531 um² at most) and its aspect ratio (1.99 to 2.01) are now sign-off
goals, and the floorplan sets the die from DIE_WIDTH_UM and DIE_HEIGHT_UM in
the flow settings, so that a netlist change cannot move it. The mended issue
select added 174 um² of cells (5,941 um² in all), which would start at 54.8%
in that core. The core is therefore inset 1.62 um (six rows) in place of
2.16 um, which gives 194.40 x 95.58 = 18,581 um² and 53.9% at the start
inside the same outline. The inset stays a whole number of row pairs, so the
rows keep their alignment with the M2 tracks. The centre column comes out at
61.34 um from the measured area of the hazard table and issue logic, with
channels of 11.03 um (run clean_21). The figures below are the plan's
estimate, kept to show how the column was sized.

The centre column holds the hazard table, issue, aligner and decoder (20,000
cells, 4,700 flip-flops) and two macros. Its cells take 1,713 + 1,530 + 282
(its share of the buffers) = 3,525 um², or 6,528 um² at 54%, and the two
macros with their 2 um halos take 582 um². Over the core height that is (6,528
+ 582) / 102.06 = 69.7 um, rounded up to 69.98 um (a multiple of both the site
width and the M4 track pitch). Each half keeps (208.44 - 69.98) / 2 = 69.23
um for two pairs of 16.72 um and three channels of (69.23 - 33.44) / 3 = 11.93
um.

The macro band is 2 x 28 = 56 um high. The RX lanes and the TX packer need
1,407 + 615 = 2,022 um² of cells, 56% of a south strip 25.92 um high under the
halves (2 x 69.23 x 25.92 = 3,589 um²). The fabric and buffer logic needs
1,617 um², 58% of the 20.11 um left for the north strip (2,784 um²), and spills
into the top of the channels. With the APB block (277 um²) and the sixteen
pair macros (3,746 um²) this accounts for all 11,509 um².

Bandwidth
~~~~~~~~~

Six core cycles last 6 x 1.176 = 7.06 ns, so one 64-byte line every six cycles
is 64 / 7.06 = 9.07 GB/s. The port carries a read and a write at that rate,
18.1 GB/s in all.

====  ==================================================  =================================
Link  Flits for one read and one write                    Load
====  ==================================================  =================================
TX    WHDR and four DATA for the write (5), half an RHDR  5.5 flits in 6 cycles, 92%
      for the read (0.5)
RX    HDR and four DATA for the read (5), with the write  5 flits in 7.06 / 1.25 = 5.65 rx
      completion and credits in the HDR                   cycles, 88.5%
====  ==================================================  =================================

Entries against round trip
~~~~~~~~~~~~~~~~~~~~~~~~~~

By Little's law the entries in use equal the arrival rate times the lifetime.
At two requests per six cycles, entries = 2 / 6 x round trip, so 48 entries
carry the rate up to a round trip of 144 cycles and 32 entries up to 96. The
round trip is an entry's lifetime from acceptance to release, so the 5 cycles
to the TX pins, any TX queueing and the 8-cycle release latency count inside
it. The testbench shows the rate at a round trip of at least 3 x entries - 4
cycles (140 at 48 entries), with the far side's latency set to match. A read
holds a return slot for about one round trip, so about 144 / 6 = 24 of the 64
slots are in use at the rate.

Insertion budget
~~~~~~~~~~~~~~~~

The insertion from the core_clk pin to every register and macro clock pin
must stay under 350 ps at SS. The built tree spends it as follows, at the
outputs of its hand-placed buffers (``make clock-report`` on the final
database of run clean_21, extracted parasitics, midway between early and
late arrival):

==========================  =======================================  ==========
Segment                     Cells                                    SS (ps)
==========================  =======================================  ==========
pin to root buffer          BUFx24 at the west pin                   33.8
trunk to the centre         four BUFx24 side by side, about 99 um    83.0-83.2
                            from the pin
centre to register taps     BUFx12f delay buffer, then BUFx16f tap,  125.4-131.6
                            at each quadrant's middle
centre to gate taps         BUFx16f tap beside the register tap      112.3-118.7
leaf trees to the sinks     tree builder's BUFx12f and BUFx16f,      215.4-269.8
                            ICGx4 gates, balance buffers
==========================  =======================================  ==========

That leaves 80.2 ps under the 350 ps cap at the latest sink. The leaf trees
take 84 to 144 ps, the most of any segment, because a gated register sits
behind its gate's own subtree.

TX window
~~~~~~~~~

Data leaves an output register one clock-to-output delay after the branch
edge, 70 to 90 ps at SS, while an inverter alone would make tx_fclk fall about
20 ps after it. The offset would be +50 to +70 ps before any spread along the
row, against a window of ±60 ps. ``rmp_clock_forward`` therefore adds about 60
ps, built from cells of the same threshold as the registers so that it scales
with them across corners.

===================================================  ========
Residual at SS                                       Estimate
===================================================  ========
clock-to-output spread over the row                  ±10 ps
clock arrival along the branch                       ±15 ps
output wire and pin load                             ±5 ps
matched delay against the registers across corners   ±15 ps
total, against ±60 ps                                ±45 ps
===================================================  ========

RX capture
~~~~~~~~~~

RX data changes 150 to 550 ps after its lane clock edge at the pins and is
captured on the next edge, so it is stable from 550 to 1,400 ps. After 38 ps
of setup and 8 ps of hold uncertainty, 662 ps of setup margin and 142 ps of
hold margin remain at the pins for the capture register and for any difference
between the rx tree and the data path. The capture registers sit next to the
pins to keep that difference small. The lane table gives both margins for
every pin at both corners, from extracted parasitics.
