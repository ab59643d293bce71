Tracker specification
=====================

The tracker, ``trk``, is the snapshot tracking correlator of a dual-band wearable GNSS receiver. It takes 2-bit IF
samples from an L1 and an L5 front end, each on its own forwarded clock, and stores a snapshot of both bands in SRAM
rings. It then visits each of its 24 channels in turn and correlates the whole snapshot against that channel's replica,
16 samples per core clock. Channel state lives in two context RAMs between visits, so a channel costs memory rather than
logic. Each visit extrapolates the channel's carrier and code across the time since its last update, which can include
seconds of RF-off gap, and closes its loops over that irregular interval. Results go to the navigation processor as a
32-bit valid/ready stream, and the host programs the block through a request/acknowledge register port.

The block is one flat level in sky130hd at 81.84 MHz, with nine SRAM macros, built at TAPS 6 (see Size). Ports,
registers and records are specified in :doc:`interface`. The review of this plan is kept in :doc:`design_review`.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Period (ns)
     - Setup / hold uncertainty (ns)
   * - core_clk
     - SoC PLL, shared with the navigation processor
     - 81.84 MHz (5 x 16.368)
     - 12.2189
     - 0.3666 / 0.05
   * - l1_clk
     - forwarded with the L1 samples
     - 16.368 MHz
     - 61.0948
     - 1.8329 / 0.05
   * - l5_clk
     - forwarded with the L5 samples
     - 40.92 MHz
     - 24.4379
     - 0.7332 / 0.05
   * - host_clk
     - always-on host
     - 48 MHz
     - 20.8333
     - 0.625 / 0.05
   * - scan_clk
     - test controller, shift and capture
     - 25 MHz
     - 40.0
     - 1.2 / 0.05

Periods are rounded down and uncertainties (3% of the period for setup) rounded up. The four functional clocks are
asynchronous to each other.

Each functional clock passes a ``clock_mux`` at its root, which selects scan_clk when scan_mode is high. Each domain has
its own active-low reset (core_rst_n, l1_rst_n, l5_rst_n, host_rst_n), asserted asynchronously and released through a
two-flop ``reset_sync`` of its own clock. The synchronizer's output is held inactive while scan_mode is high, so that
shifting through its flops resets nothing, and the test controller holds the reset pins inactive during shift.

We have three modes:

- ``func``: scan_mode = 0, scan_en = 0.
- ``shift``: scan_mode = 1, scan_en = 1. Every flop shifts on scan_clk through its domain's mux and tree.
- ``capture``: scan_mode = 1, scan_en = 0. One scan_clk edge between a load and an unload, on which every flop takes
  its functional input (see Test).

A reset pulse must last at least four cycles of the slowest clock that it reaches (250 ns for anything that touches the
L1 lane), because the lane FIFO resets both of its sides through synchronizers. What a reset of one domain alone does is
given in :doc:`interface`.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - lane_frontend (x2)
     - l1_clk, l5_clk
     - Registers the pins, mixes the fs/4 IF to baseband, decimates by four to 2-bit I and Q, packs eight samples a word
       and tags the word with the epoch flag and index
   * - lane_fifo (x2)
     - lane to core
     - Eight 36-bit words in flops, 4-bit Gray pointers through two-flop synchronizers, reset as a unit
   * - snap_capture
     - core
     - Counts epochs, pairs the L5 epoch with the L1 epoch, opens both windows, writes the rings, reports failure
   * - ring_bank (L1: 2 macros, L5: 5 macros)
     - core
     - Word w of a lane's snapshot in macro w mod N at row w div N, two consecutive words per read
   * - sample_reader
     - core
     - Reads two words a cycle and aligns them to the snapshot's first sample: 16 samples per cycle
   * - code_gen
     - core
     - Shift-register generators for the four signals, up to 20 chips per cycle into a 48-chip window
   * - nco
     - core
     - Carrier phases of 16 samples and code positions of 16 + TAPS - 1 samples per cycle
   * - correlator
     - core
     - Carrier wipe-off, replica products at TAPS delays, adder trees and 24-bit accumulators
   * - context_engine
     - core
     - Context RAMs, channel switch, extrapolation, positioning pass and loop update
   * - scheduler
     - core
     - Starts and runs the rotation over the channels, counts its cycles
   * - result_stream
     - core
     - Copies the sums at the end of a visit and streams the record
   * - host_port
     - host and core
     - Four-phase request/acknowledge, register file, host access to the contexts

Channels 0 to 15 use the L1 lane and carry GPS L1 C/A or the NavIC L1 SPS pilot. Channels 16 to 23 use the L5 lane and
carry the GPS L5 pilot or the Galileo E5a pilot.

Lanes
-----

The IF input is 2-bit sign and magnitude (bit 1 set for a negative sample, bit 0 set for a magnitude of 3), so a sample
is one of +1, +3, -1, -3. The IF is a quarter of the sampling rate (4.092 MHz on L1, 10.23 MHz on L5), so mixing to
baseband is a rotation by a quarter turn per sample. Over a group of four IF samples v0 to v3 the front end forms
I = v0 - v2 and Q = v3 - v1 (even values from -6 to 6). Half of each sum, s, is requantized to 2 bits with the sign of s
(s = 0 counts as positive) and a magnitude of 3 for \|s\| of 2 or more. The result is 4.092 MSps complex on L1 and 10.23 MSps on L5.

The epoch pin is high in the cycle whose IF sample opens a 1 ms epoch (16,368 IF samples on L1, 40,920 on L5). After
its reset the front end ignores the lane until the first epoch marker, and starts both its group phase and its packing
position there. Both epoch lengths are multiples of four, so later markers fall at group phase 0.

Eight samples make a word, the earliest in bits 3:0. Each sample holds I in its upper two bits and Q in its lower two.
The 36-bit lane word adds an epoch flag and the index (0 to 7) of the epoch's first sample within it. Packing runs on
across epochs: L1 has 511.5 words per epoch, so its index alternates between 0 and 4, and L5 cycles through 0, 6, 4 and 2.

Each lane FIFO holds eight words in flops with 4-bit Gray pointers. A word arrives every 32 lane clocks and the core
reads it within a few cycles, so the FIFO never fills in normal operation. A full FIFO drops the word and reports it.

Epochs and capture
------------------

The L1 epoch count is the block's time base. It counts the epoch flags of the words that the core reads from the L1
FIFO, and the host can set it. An L5 epoch takes the index of the L1 epoch that reached the core within half an epoch of
it (40,920 core cycles), so both lanes count the same milliseconds as long as their markers stay within half an epoch of
each other. Epoch E is the L1 epoch whose flag makes the count E, so the first marker after a core reset starts epoch 1.
The count wraps after 2^32 epochs (about 49.7 days), and epochs compare as plain integers, so a stamp from before the
wrap is stale after it and a capture armed across it fails as missed.

The host arms a capture with the start epoch E, the length in quarter milliseconds q (1 to 8) and the inter-band offset O
(0 to 4,095 L5 samples). The snapshot is N1 = 1,023 q samples on L1 and N5 = ceil(2,557.5 q) on L5. The L1 window opens
at the first sample of epoch E, and the L5 window at the first sample of its epoch E plus O samples. The word holding
the first sample is ring word 0, and the sample's position in it is the lane's first index. A lane's capture fails when
its lane goes down while waiting or open, when a word is lost while it is open, or when its start has passed or a rotation
is still running when the window would open. The L5 capture also fails when L1 goes down while it waits, or is down at
the arm. The L1 capture fails as missed at the arm when EPOCH has already reached E, and otherwise a lane fails as
missed at its first epoch flag past E. The capture is complete when each lane has finished or failed.

.. list-table:: Snapshot sizes
   :header-rows: 1

   * - Length
     - L1 samples
     - L1 words (at most)
     - L5 samples
     - L5 words (at most)
     - L1 groups
     - L5 groups
   * - 0.25 ms
     - 1,023
     - 129
     - 2,558
     - 321
     - 64
     - 160
   * - 2 ms
     - 8,184
     - 1,024
     - 20,460
     - 2,559
     - 512
     - 1,279

The rings hold 1,024 L1 words (2 macros) and 2,560 L5 words (5 macros), so the longest snapshot fits with the worst
first index (7) and an offset of up to 4,095 samples, because the offset only moves where the window starts.

Ring read and alignment
-----------------------

Word w of a lane lives in macro w mod N at row w div N (N = 2 on L1 and 5 on L5), so two consecutive words are always in
different macros and one read per macro yields 16 samples per cycle. The reader keeps the row and macro as counters and
steps them by two words a cycle. The SRAMs deliver read data after the falling edge, so the data is captured by flops
beside each macro on the next rising edge and selected a cycle later: a read returns its word pair three cycles after its
address. Group g holds samples 16g to 16g + 15 of the snapshot. When the first index is not zero it spans three words,
and the reader combines each pair with the last word of the previous read. Samples past the end of the snapshot are
masked and contribute nothing.

Replica and NCOs
----------------

A channel's code phase and rate are kept as fractions of the code period, so extrapolation wraps without a division. At
the start of a visit the engine converts them to chips by the code length L (1,023 for C/A, 10,230 for the others): the
prompt position at the snapshot's first sample is at chip c_f plus a 32-bit fraction, and the rate is in chips per
sample with 30 fraction bits.

The taps are one sample apart (a quarter chip on L1, one chip on L5). Tap t of sample k uses replica position k + t, and
P = TAPS / 2 is the prompt, so a cycle needs 16 + TAPS - 1 positions and no per-tap selection. Position j of group g is at
code phase x = c_f + frac + (16g + j - P) rate. Its chip is the window bit at floor(x) minus the window base, and for the
NavIC pilot it is inverted in the second half of the chip (BOC(1,1)). Taps above P are early and those below are late.

The code generator keeps a 48-chip window and advances it by up to 20 chips a cycle. A code rate above 1.25 chips a
sample is beyond the generator and gives undefined sums, and the loop update does not limit the rate to it. It restarts from the channel's start
state at each code epoch, and steps the secondary code (NH20 on L5, the 100-chip CS100 on E5a) or the NavIC overlay
generator by one chip there. Each output chip is the primary chip exclusive-or the secondary chip of its period.

The carrier NCO holds a 32-bit phase. Sample k of group g has phase theta = phase + (16g + k) rate, and the top three bits
of theta select one of eight levels:

.. list-table::
   :header-rows: 1

   * - theta[31:29]
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1
     - 1
     - 2
   * - sin
     - 1
     - 2
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1

The wiped-off sample is Iw = I cos + Q sin and Qw = Q cos - I sin, at most 9 in magnitude.

Correlator
----------

TAPS, the number of taps, is the block's sizing parameter. The values 6 to 12 are accepted, and the rotation time
depends on TAPS only through the last record (see Rotation budget). It is set so that the placed cell count comes nearest 38,000. The whole-block synthesis gave 48,242 cells at TAPS 6,
50,317 at 8 and 53,879 at 12 (about 900 cells a tap), so even the smallest count lies above 38,000 and TAPS is 6. The
excess over the plan sits in the context engine and the generators, not in the correlator (see Size).
With TAPS 6 the prompt is tap 3, early taps are 4 and 5 and late taps 0 to 2.

Each tap sums the 16 products Iw r and Qw r of a group (r = +1 for chip 0 and -1 for chip 1) and adds them to 24-bit I and
Q accumulators. A group adds at most 144, and the longest visit (1,279 groups) at most 184,176, so 24 bits never
overflow. The prompt's sums after the middle group (group G/2 - 1) are copied so that the loop update can measure the
carrier frequency from the two halves.

Contexts and the engine
-----------------------

Each channel owns ten 64-bit rows of the context RAMs. The halves of a row sit at the same address in the two banks, so a
row is read or written in one cycle and no 48-bit field is ever seen half written. The row map is in :doc:`interface`.

Extrapolation
~~~~~~~~~~~~~

The elapsed interval of a channel, in samples of its lane, is

``Delta = (E - E_u) S + (O - O_u)``

with S = 4,092 on L1 and 10,230 on L5, E_u and O_u the epoch and offset of the last update, and the offset term on L5
only. A change of offset therefore moves no L5 channel. Delta must lie between 0 and 2^40 - 1 (about 30 hours at the L5
rate), otherwise the channel is stale and is not visited.

The 48-bit carrier phase becomes (phase + rate Delta) mod 2^48. The code sum T = phase + rate Delta keeps its whole
periods as well: T mod 2^48 is the new phase, and T / 2^48 steps the secondary index, s' = (s_u + T / 2^48) mod M (M = 20
for NH20, 100 for CS100, 1,800 for the NavIC overlay). One product costs the 48 x 40 multiplier, which is pipelined in four
stages and shared by the switch, the pass and the loop update.

Positioning pass
~~~~~~~~~~~~~~~~

A visit cannot afford to move a generator across a whole code period, and an arbitrary gap can need that. So the
generators are positioned while the capture runs and the correlator is idle. When a capture is armed, the engine latches
the enable mask, clears every positioned bit and walks the enabled, valid contexts. For each it extrapolates the code
phase to the new snapshot's first sample with the same product that the visit will use, and slews the generator from its
start state to the guard chip g = c_f - TAPS at up to 20 chips a cycle (4 overlay chips a cycle alongside). When
c_f < TAPS the guard falls in the previous period, so it takes g + L and the secondary index one below. The pass writes the
generator state, the guard chip, the secondary index and the overlay state to the channel's positioned fields and sets
its positioned bit. The stamp's own secondary index is left alone, so a channel that is not updated later is not stepped
twice.

The worst case, 24 channels each a whole 10,230-chip period away, is 24 x 512 cycles plus about 8 cycles per channel,
about 12,500 cycles. The shortest capture lasts 20,460 cycles.

Channel switch
~~~~~~~~~~~~~~

The switch runs from the read of one channel's last group to the read of the next channel's first group. It cannot be
hidden, because it needs the next channel's context, the extrapolation product and the NCO load in that order. Its
budget is 20 cycles with no contention. The cycle table as built is in :doc:`engine`, and the testbench checks every
switch against the budget from the cycle stamps of the result records.

Loop update
~~~~~~~~~~~

The loop update of a channel runs during the next channel's visit and takes at most 70 cycles, inside the shortest visit
(84 cycles at 0.25 ms). It measures the carrier frequency inside the snapshot from the prompt's two halves, the carrier
phase from the prompt, and the delay from the channel's early and late taps. Its exact arithmetic is specified in
:doc:`engine`.

Rotation budget
---------------

A rotation starts when the capture is complete and the pass is done, and visits the enabled channels in order 0 to 23. It
is timed from its first cycle to the cycle in which the last result word is accepted, with res_ready held high.

.. list-table::
   :header-rows: 1

   * - Snapshot
     - L1 reads
     - L5 reads
     - Switches
     - Tail
     - Total
     - Limit
   * - 2 ms
     - 16 x 512
     - 8 x 1,279
     - 24 x 20
     - about 100
     - 19,004
     - 20,000
   * - 0.25 ms
     - 16 x 64
     - 8 x 160
     - 24 x 20
     - about 100
     - 2,884
     - 3,000

The 0.25 ms case leaves 116 cycles, under five per channel, so every cycle of the switch counts. The rotation time
depends on TAPS only through the last record's 2 TAPS words, which take 12 cycles more at TAPS 12 than at TAPS 6.

Pipeline
--------

A visit streams one group a cycle through ring address, read capture beside the macros, word selection, alignment,
carrier wipe-off, replica products with the upper adder tree, the lower adder tree and the accumulators. The code NCO and
the generator window run alongside, so the replica meets its samples at the products stage. Paths that do not fit
12.2 ns at ss_100C_1v60 with scan flops, OCV and uncertainty are cut in the RTL, not left to the flow.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - u_ring_l1 banks 0, 1
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - L1 ring, 1,024 words
   * - u_ring_l5 banks 0 to 4
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - L5 ring, 2,560 words
   * - u_engine context banks 0, 1
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 24 contexts of ten 64-bit rows, 16 rows spare

Capture and rotation never overlap, so the rings use port 0 for both writes and reads, and their port 1 is unused,
with its clock tied low and its select off. The context RAMs read on port 1 and write back on port 0, and the switch
also reads on port 0 when no write is due. Each macro sits behind a wrapper (``sram_512x32``, ``sram_256x32``) that
gates its clock (Power). In scan mode the wrapper deselects the macro and bypasses it (Test).

The macros have a typical-corner Liberty only. The cells' own delays grow about 2.0 times from tt to ss and shrink to
about 0.64 from tt to ff, so the constraints derate the macros by 2.0 late at the slow corner and 0.64 early at the fast
one, well past the 10% that sign-off asks. Every figure that rests on the macros' timing is an estimate. Their 0.04 ns
slew limit on address and mask pins, which no cell meets, is listed with its reason in the sign-off configuration.

Size
----

The first estimate was about 38,000 cells. At TAPS 6, the smallest setting, synthesis gives 46,223 cells and the routed
layout of release 1.2 holds 59,386 standard cells, taps and fill aside (run 25, ``make cell-classes``), against 64,388
in release 1.1 (run 21). The context engine, with its shared multiplier, divider and CORDIC, is two fifths of the
logic, and the code generators and the correlator each about a seventh. Release 1.3 synthesizes to 46,335 cells, the
112 more being the SRAM clock gates and their selects, and its layout holds 59,177 (run 33), since the clock tree stage
no longer repairs paths that meet their margin and scan_en's tree holds 375 buffers instead of 761 (runs 29 to 31).
Release 1.4's layout holds 58,962 (run 39): the core tree lost 155 cells once its stray registers were moved (run 37),
and the capture pass adds 2 hold buffers, counted as a class of their own. Release 1.5 added the SRAM test bypass to
that layout as an ECO of 920 cells, 59,898 in all (run 48). Release 1.6, with the bypass in its RTL and the core reset
fixes, synthesizes to 46,870 cells, and its layout held 61,232 (run 50). Release 1.7 lays out the same netlist with
global placement keeping none of its own buffering and with placement's setup repair spending the slack beyond its
target on area, and holds 59,546 (run 53). ``make cell-count-bound`` holds the layout to release 1.5's 59,898
plus the 32 cells that the core reset fixes add in synthesis (the top level, which holds the host port, synthesizes to
40 cells more with them and the context engine to 8 fewer). The sign-off configuration plans the requirements'
38,000 cells, and its size check holds the synthesized netlist to 1.5 times that, 57,000 cells.

.. list-table:: Cells by unit and by layout step (runs 21 and 25)
   :header-rows: 1

   * - Unit or step
     - Synthesized
     - In the layout, run 21
     - In the layout, run 25
   * - Context engine (u_engine)
     - 20,309
     - 17,624
     - 19,183
   * - Code generators (u_code_gen)
     - 6,522
     - 6,162
     - 6,167
   * - Correlator (u_correlator)
     - 6,395
     - 6,097
     - 6,171
   * - Carrier and code NCOs (u_nco)
     - 4,090
     - 3,760
     - 3,872
   * - Capture (u_capture)
     - 1,904
     - 1,854
     - 1,855
   * - Result stream (u_result)
     - 1,447
     - 1,420
     - 1,352
   * - Scheduler (u_scheduler)
     - 1,306
     - 1,268
     - 1,241
   * - Lane front ends and FIFOs, rings, reader, host port, clock muxes, reset synchronizers
     - 1,708
     - 1,706
     - 1,707
   * - Logic that synthesis flattened into the top level
     - 2,540
     - 2,426
     - 2,425
   * - Setup repair: buffers, and gates rebuilt or cloned
     -
     - 19,354
     - 13,513
   * - Slew, load, fanout and length repair, port buffers
     -
     - 1,318
     - 985
   * - Clock trees, macro clock lines and feeds
     -
     - 741
     - 526
   * - Hold buffers, antenna cells, tie cells, lockup latches
     - 2
     - 658
     - 389
   * - Total
     - 46,223
     - 64,388
     - 59,386

Layout adds 13,163 cells in release 1.2, almost all of them in repair at ss_100C_1v60, where a full adder takes about
1.2 ns. In release 1.0 (run 18) the design repair inside the timing-driven global placement inserted 10,549 buffers
while the cells were still heaped, on nets over 300 um and nets wider than the fanout limit of 24, and the placement
stage's setup repair rebuilt 4,273 gates and inserted 2,890 buffers, mostly in the deep cones of the engine's update
pipeline, its multiplier, the NCOs and the correlator's adder trees. Repair also resizes and removes synthesis's
buffers, so the units hold 2,248 cells fewer than synthesis gave them (run 25). Release 1.2's gathered placement cut
the setup repair by 5,841 cells: the logic's nets are shorter, and the repair rebuilt 3,048 gates fewer.

Release 1.1 set 52,000 standard cells in the layout, about the synthesized cells plus 12%, and ``make cell-count``
judges it. No placement or synthesis setting came near on release 1.1's floorplan (run 19): where global placement
keeps none of its repair, the placement stage's own repair finds some 4,300 nets over the slew, capacitance and fanout
limits, most of them longer than 150 um and two thirds of them driven by size-1 cells, and buffers them. On release
1.2's floorplan a placement that is not timing driven left 57,198 cells after placement, 986 fewer than the committed
one, after buffering 4,157 such nets (run 23's F, not taken further). The target stays open with the measured figure
in the README.

The same fanout limit grows buffer trees behind tie cells. The timer holds a tie's nets at their value and checks no
slew on them, and one such tree behind the multiplier's constant pipeline bits slewed at 0.83 ns after routing, over
the 0.6375 ns bound of the constant net check at the ECO stage. Placement therefore removes every buffer and inverter
behind a tie and gives each group of at most 16 loads a tie cell of its own at the group's centre, with the value
that the tree's inversions gave it.

Floorplan
---------

The die is a 3:2 rectangle sized for 46% utilization at the floorplan, and is frozen with the RTL at 3,096.72 by
2,064.48 um. The nine macros take 7 x 284,538 + 2 x 190,713 = 2,373,194 um2. With the synthesized standard-cell area
A_c, the core area is (2,373,194 + A_c) / 0.46, its width is the square root of 1.5 times that, and its height the
square root of that over 1.5. At A_c = 500,000 um2 the core is 3,061 by 2,041 um. The measured figures are in the
README.

The floorplan follows the data flow. Lane samples enter at the west edge and cross into core_clk in the lane FIFOs.
Capture writes them into the L1 and L5 rings, the reader reads the rings into the generators, NCOs and correlator,
and the engine keeps each channel's state in the two context RAMs. Results and the register port leave at the east
edge. The clock, reset and test pins enter at the south edge, and every register of the core tree should lie within a
short reach of them. In release 1.1 the macros took both long edges: the registers that serve them spread over
2.3 mm of the die, the clock pins reached the logic only through a 60 um channel past the south row, and the scan_clk
tree took 3.28 ns (run 21).

.. list-table:: Macros (run 23, floorplan F)
   :header-rows: 1

   * - Macro
     - Position
     - Orientation, active port
   * - L5 banks 0 to 3
     - north row, flush with the core's top edge, 60 um apart
     - R0, port 0 facing south into the logic
   * - L1 bank 0
     - south-west corner, flush with the core's bottom and west edges
     - MX, port 0 facing north into the lane channel
   * - L1 bank 1
     - west edge, its port 0 edge 340 um above bank 0's
     - R0, port 0 facing south into the lane channel
   * - L5 bank 4
     - south-east corner, flush with the core's bottom and east edges
     - MX, port 0 facing north
   * - Context RAMs
     - east third of the band, 120 um apart, their port 0 edge 200 um above the band's bottom
     - R0, port 0 facing south and port 1 north, both into the engine's logic

- The south edge between L1 bank 0 and L5 bank 4 holds no macro. This gate, 1,692 um wide, lets the logic reach the
  south edge where the clock pins enter.
- The two L1 banks face each other across the lane channel, beside the lane pins and capture, which writes them. The
  L5 banks keep the north row and one corner, as capture and the reader reach them through the band.
- The context RAMs sit low in the band, east of the gate, so that the engine, the largest unit, gathers round them and
  the clock pins. The 120 um between them carries the band's vertical routes (run 06).
- Each clocked macro pin is driven by a clock gate beside the core tree's root and a line of its own (Clock trees).
  Ring port 1 was clocked up to release 1.2, and its line to L5 bank 3 was the latest sink of scan_clk and core_clk
  (2.781 ns in shift mode in run 25). From release 1.3 its clock is tied low (Power).

Logic bounds:

- Lane fence: an exclusive region of 320 by 220 um at the east end of the lane channel, 380 um from the west edge.
  It holds the 792 registers of the two lane clocks and their clock muxes, and the cells of the two lane trees join
  it. The lanes' logic, the FIFOs' read sides and capture run on core_clk and are left to the placer. With the
  fence against the west edge (candidate 1b of run 23), capture followed the FIFO storage to the edge and widened the
  core tree, and the lane trees' scan_clk lines grew by 0.4 mm.
- No other bound: at a target density of 0.6 the logic gathers as one body round the gate and the context RAMs, with
  the engine, scheduler and result stream in it, and the register port's host_clk registers towards the east pins.
  At 0.45 the same floorplan spread the logic and slowed the core tree by 0.1 to 0.2 ns (run 23). Global routing
  used 15.6% of the tracks with no overflow.

Pins:

- Lane pins on the west edge, in the 200 um above the band's bottom, by the lane fence (633 to 655 um from the die's
  bottom edge in run 25).
- The result stream and the register port on the east edge, in the 400 um above the band's bottom, level with the
  logic (668 to 854 um in run 25).
- core_clk, scan_clk, core_rst_n and the scan pins together in the 200 um at the middle of the gate.
- Signals use met1 to met4; met5 carries power only.

Soft blockages cover the channels between the north row's macros and between the context RAMs, and every macro has a
20 um halo.

Power
-----

The grid has met1 rails, met4 straps and met5 straps, with met5 straps across every macro joined to its met4 supply pins.
Supply enters at both ends of every met5 strap, on the west and east edges, where the SoC's grid continues. Static drop
stays within 3% per rail at the slow corner with 4 mW for each SRAM macro. There is one level, so the whole 3% is this
block's.

The block must draw at most 90 mW on the workload at ss_100C_1v60, by the sign-off command's power figure, which adds
4.0 mW a macro (36.0 mW) to the cells' and macros' own power. Run 25 read 114.07 mW: 38.07 mW in the macros' models,
24.05 mW in the 8,597 flops, 14.59 mW in the clock trees and 1.35 mW in other logic. Nearly all of the macros' share
is the internal power of their clock pins. The model charges 13.8 pJ for each edge at clk0 and at clk1, selected or
not, which is 2.26 mW a pin at 81.84 MHz. The clock pins therefore toggle only when they must:

- Ring port 1 is static. Its clock is tied low and csb1 high. In the macro's model every port 0 arc (setup, hold and
  clock to dout0) is related to clk0 alone, and port 1's logic only reads the array, so port 0's function and timing
  are unchanged. The seven port 1 lines leave the clock tree.
- Every other macro clock pin has an integrated clock gate (``clock_gate``, sdlclkp_2), enabled exactly in the cycles
  of an access: the select of port 0 of each ring (read or write) and the two selects of each context RAM. The macro
  takes its inputs at the rising edge and reads or writes at the falling edge of the same pulse, and dout0 holds
  between accesses, so no later edge is needed. The enable includes the select's scan_mode term, so the macros are
  deselected and see no clock in both scan modes, and the gates' test enables are tied low.
- Each macro gate stands at the root end of its pin's line of inverters, beside the core tree's root (Clock trees), so
  that the whole line stops between accesses. Its enable comes from the select logic beside the macro. It has the
  period less the launching register's insertion delay (about 3 ns) and the gate's own clock arrival (about 0.9 ns
  after the root), over 8 ns at ss_100C_1v60, which a route of up to 3.4 mm with buffers meets with several ns to
  spare.

On the workload the gates are enabled in 4.3% of the cycles for an L1 ring, 2.2% for an L5 ring, 0.3% for a context
RAM's port 0 and 0.1% for its port 1 (the gating check in ``make checks``, on the RTL).

Estimate before layout, at ss_100C_1v60, from run 25's per-instance power and those enabled shares:

.. list-table::
   :header-rows: 1

   * - Change
     - Run 25 (mW)
     - Enabled share
     - Saving (mW)
   * - Ring port 1 static, seven pins and their lines
     - 15.82 + 0.94
     - none
     - 16.8
   * - L1 rings' port 0, two pins
     - 4.52
     - 0.043
     - 4.3
   * - L5 rings' port 0, five pins
     - 11.30
     - 0.022
     - 11.1
   * - Context RAMs, four pins
     - 6.28
     - 0.001 to 0.003
     - 6.3
   * - Lines of the eleven gated pins (0.134 mW each)
     - 1.48
     - under 0.05
     - 1.5
   * - Total
     -
     -
     - 40.0

That puts the block at about 74 mW against the 90 mW target. The measured split is in the README and the run records.

Register groups that share a load enable were gated too, in a trial of this release, and are not gated in the
release. The RTL gave 13 groups a gate of their own, with the test enable on scan_en, where the enable is a single
condition that is low in most cycles and the group holds at least 32 bits: the context engine's channel copy (398
bits), the correlator's visit results (336) and prompt middle sum (48), the NCO's rate multiples (99), each ring
macro's read word (32) and each ring's word pair (64). That is 1,233 flops, 14% of the registers, enabled in 0.01% to
5% of the cycles. Synthesis, asked to infer such gates, added none, since every register is kept with its enable so
that the sign-off comparison pairs registers by name. The trial read 70.14 mW in all, 3.6 mW less in the flops
than the gated macros alone would give (run 27), but the tree builder balances every branch to the gated ones, whose gate and
the buffers below it add 0.5 to 1.1 ns, and the core tree came out 0.3 to 0.5 ns later than without them:

- with the 13 gates, scan_clk reached 3.48 ns and core_clk 3.57 ns on sign-off parasitics (run 27);
- with each group split into gates of at most 24 flops, the tree builder's own balancing gave 2.66 to 2.85 ns at the
  tree stage against 2.42 to 2.57 ns without register gates, and scan_clk 3.17 ns on placement estimates;
- with the gated branches left out of the balance, they ended up to 1.3 ns after the rest;
- with the gates as plain sinks of the tree and no tree behind them, scan_clk reached 3.29 ns, and spread groups gave
  gate nets of up to 800 um with slews of up to 0.95 ns;
- with the ring gates alone (352 flops), scan_clk still reached 3.17 ns.

Without register gates the same flow gave scan_clk 2.71 ns at the tree stage (run 28). The scan_clk limit of 3.0 ns
holds only without them, so synchronizer stages, Gray pointers, the result stream and every other register group stay
ungated, and the 3.6 to 6.5 mW that register gating offers is left open. Gating them needs a tree that starts each gated
branch early enough, such as a line of its own from the root like the macro pins'.

Clock trees
-----------

In shift mode scan_clk reaches every flop through the mux at its domain's root and then that domain's tree, so shift mode
is one domain of four trees, held to 3.0 ns of insertion and 0.6 ns of skew. The core tree sets that delay, and the
scan_clk lines to the l1, l5 and host muxes carry delay that brings their smaller trees up to the core tree's mean. The
neighbours' trees are 3.5 ns, so the result-stream registers should see core_clk between 3.0 and 3.5 ns; any delay for
that sits on core_clk ahead of its mux, where it does not lengthen scan_clk. No register sits behind a clock gate,
since gated branches made the tree builder deepen the whole core tree past that limit (Power).

Clock entry and muxes:

- core_clk and scan_clk enter side by side in the middle of the gate, and the core mux stands between them at the
  south edge, with the tree's root inverter beside it. scan_clk drives the mux straight from its pin (a buffer there
  cost 0.24 ns, run 15), and core_clk reaches it through the delay cells for the result stream.
- The l1 and l5 muxes lie in the lane fence and the host mux among the host_clk registers, each at the mean position of
  the registers that it clocks, where its tree is rooted. Each lane clock comes 0.5 to 0.7 mm from its pin.
- The tree builder balances the scan_clk inputs of the four muxes through one shared chain, which put about 0.3 ns on
  every tree in shift mode (run 07). The flow removes that chain and draws the lines itself: one clkbuf_16 beside the
  scan_clk pin, whose small input loads the pin little, and from it one line to each mux of an even number of clkinv_16
  at most 700 um apart. A line of clkbuf_16 every 800 um took about 0.4 ns a stage at ss_100C_1v60 (run 23). Delay
  cells at a line's mux end bring its tree's mean arrival in shift mode up to the core tree's, never past it.
- Delay cells ahead of the core mux on core_clk bring the earliest of the 40 result-stream registers to 3.10 ns on
  placement estimates. Global routing (run 23) and the flow's extraction after routing (run 24) read the gathered tree
  within 0.04 ns of those estimates; release 1.1's tree read 0.06 ns more on the flow's extraction and 0.29 ns more on
  sign-off parasitics.

The tree builder sizes every leaf for the most scattered group of sinks. In run 33 placement left three core
registers among the host port's flops, up to 330 um east of every other core register, and the leaves fell from about
28 sinks on a clkinv_16 to about 16 on a clkinv_8, which took the core tree from 350 cells to 518 (run 37). The flow
therefore moves each core register with at most three others within 100 um onto the nearest register that has
company before the tree is built, and the tree holds about 363 cells. A delay cell ahead of the core mux that
overshoots its aim by more than half the tolerance is taken down one size, since the step's table underestimates the
larger cells.

The tree builder also balances every sink to the latest one, and the SRAM clock pins lie at the core's edges. The
flow therefore builds the core tree for the registers alone and takes each of the 11 clocked SRAM pins off it with its
clock gate (Power). The gate is placed beside the tree's root cell and clocked from a small inverter on the root's
output, and its output drives the pin by a line of inverters of its own, at most 800 um a stage and as many as keep the
clock's polarity, with delay cells ahead of the line's last inverter until the pin meets the registers' mean arrival
(run 12). The rings' seven port 1 pins are tied low and have no line. The trees are built of clkinv_8,
clkinv_16 and clkbuf_16 alone, with a non-default rule of double width and spacing on the upper half of their levels,
and all four clock muxes are mux2_8 (run 20).

Budget for scan_clk's latest register, late arrival at ss_100C_1v60, on placement estimates:

.. list-table::
   :header-rows: 1

   * - Stage
     - Reach
     - Delay (ns)
   * - scan_clk pin, from the SoC's driver
     - at the pin
     - 0.12
   * - core mux, mux2_8, into the root beside it
     - at the pin
     - 0.42
   * - root inverter, clkinv_16
     - trunk into the logic
     - 0.22
   * - four tree levels of clkinv_16
     - 90% of the core registers within 1.5 mm of the pins, 99% within 2.0 mm (2.3 and 2.7 mm in release 1.1)
     - 4 x 0.35 = 1.40
   * - leaf inverter
     - its cluster
     - 0.26
   * - the latest register against the tree's mean
     -
     - 0.10
   * - routing and sign-off extraction against the estimates
     -
     - 0.10 to 0.30
   * - Total
     -
     - 2.6 to 2.8

At ss_100C_1v60 each level costs about 0.3 ns in its cell alone (run 20), so the plan has room for one level more
than the tree builder gave, or for a sign-off reading as far above the estimates as release 1.1's. The lane trees take
the root buffer (0.38 ns), a line of two to four inverters (0.4 to 0.8 ns), their mux (0.55 ns) and two levels
(0.7 ns), 2.1 to 2.5 ns, and get delay up to the core tree's mean. The skew of the four trees is the core tree's own
spread from its earliest sink, a macro line balanced to the mean, to its latest register: about 0.4 ns against 0.6 ns.
In shift mode the macros' gates are shut, so their pins see no clock and only the registers count.
The measured figures are in the README.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion delay (ns, at most)
     - Skew (ns, at most)
   * - core_clk
     - 3.5 (the result-stream registers 3.0 to 3.5)
     - 0.6
   * - l1_clk, l5_clk, host_clk
     - 3.0
     - 0.6
   * - scan_clk (all four trees)
     - 3.0
     - 0.6

Each Gray pointer bit is launched from a flop with no logic before its first synchronizer stage. Its bit-to-bit spread at
that stage must stay within 1.0 ns and its launch-to-capture delay within 10 ns, from extracted parasitics at the slow and
fast corners. The constraints bound every lane crossing by 6.0 ns, which would allow a spread of several ns, and hold
repair in shift mode, where both ends of a pointer bit share scan_clk, once put a 1.23 ns delay gate on one bit
(run 16). The flow therefore holds the data path of each bit to its first stage to 2.0 ns at every functional scene
of placement, repair and routing, setup time included (``bound_gray_pointers`` in ``flow/settings.tcl``). With a
setup time of about 0.64 ns and a clock-to-output of about 0.6 ns at ss_100C_1v60, the bits of one pointer then
arrive within about 0.8 ns of each other, plus the few picoseconds between their launch flops' clocks.

Test
----

Scan uses mux flops in eight chains of at most 1,600 flops, with lengths within 10%, stitched by placement. A chain
crosses from one clock tree to another only through a lockup latch, and none ends on a synchronizer's first stage. The
only clock gates are the SRAMs', whose test enables are tied low, since scan_mode deselects the macros in both scan
modes. A scan shift simulation flushes every chain, a capture simulation checks one capture cycle of every flop and
allows no flop to be unknown (see SRAM observability), and a four-state simulation shows no control output unknown
after reset.

scan_en drives every scan enable pin. Placement's repair grew it as chains of buffers along long wires, 761 cells
with 8 to 15 loads each (run 30), so the clock tree stage rebuilds it from the pins up. It first removes every buffer
and inverter that repair put on scan_en, clock buffers and inverters included, since repair can pick either. The new
tree has clusters by location of at most 24 pins, each driven by a buf_8 at its middle, and clusters of 24 of those
under buf_16s, 375 buffers in three levels, to which the repair of the test control trees adds some 100 on the
longest nets (run 31).

Capture cycle
~~~~~~~~~~~~~

The tester's sequence (enter test with the clocks stopped, load, one capture pulse, unload, leave test and reset) is
given with the pins' values in :doc:`integration` (Scan test). In the capture cycle scan_mode is high and scan_en low, so
all four trees hang from scan_clk and every flop takes its functional D input. Paths between the former domains then
become ordinary paths of one clock, launched and captured through two trees whose arrivals differ by up to the
scan_clk skew (0.268 ns in run 39). A short path there, such as a Gray pointer bit into its first synchronizer stage,
needs hold margin that func never asks for, since func bounds it with a maximum delay and no hold check.

The ``capture`` mode of the constraints times this cycle:

- scan_mode = 1 and scan_en = 0 by case analysis;
- scan_clk at 40.0 ns at every root, with 0.05 ns of hold and 1.2 ns of setup uncertainty, the shift's figures;
- every port at 40% of the period against scan_clk's mean arrival, as in shift.

The locked limits cover the requirements' two modes, so the capture clock and port limits are stated in the sign-off
configuration itself. The crossing entries of the resets that hold in func only keep ``modes = ["func"]``, and the
test modes share one entry for the reset pins.

The capture mode times, beyond func:

- hold and setup on every functional path between two former domains (the Gray pointers into their first stages, the
  FIFO words and handshakes into the core, the host request, acknowledge and held data);
- the lane and host inputs into their first flops with a minimum input delay of zero, where func gives the lanes 8.0
  and 3.0 ns against their own clocks;
- the functional side of each lockup latch.

It leaves untimed:

- the SRAM pins. scan_mode deselects every macro and so shuts its clock gates, so no clock reaches a macro pin;
- the reset nets behind each synchronizer, which scan_mode holds inactive.

The kit's scan flops check setup and hold at D and at SCD whatever SCE holds, since their Liberty conditions neither
check on it. The timer therefore checks the same pins in shift and in capture, and both modes give the same worst
slack at sign-off (+0.171 ns at ff_n40C_1v95 on run 33's layout, run 35). Shift mode has so timed the functional
paths under scan_clk since release 1.0, and its hold repair covered them. The capture mode states the cycle as it
runs, and its constraints are the ones a test integration should read.

The flow repairs capture hold after func and shift in every stage that repairs hold (clock tree, global route and
ECO). The capture scenes are defined at both corners with the others, so that they carry the stage's parasitics, and
their hold checks are held back by false paths until the func and shift repair is done. The capture pass then lifts
them and repairs hold again with every scene loaded. The repair keeps every setup check of every scene above zero,
and each stage writes every scene's slack and the capture paths by class before and after it (``capture_*.txt``). The
cells that this pass adds are renamed ``capture_hold_STAGE_N`` and counted as a class of their own. In run 38 the
capture scenes were defined only once the other repair was done, after the stage had read its parasitics, so they
were timed without wires. They read scan_clk 0.35 ns early at ff_n40C_1v95, and the pass added 147 buffers that
shift's own repair did not need.

The flow's hold repair reads its own extraction, not sign-off's, and ``make hold-correlation`` compares the two at
ff_n40C_1v95. On release 1.4's layout against run 41's sign-off parasitics, sign-off reads the lane write pointers into
their core synchronizers 17 to 22 ps worse than the flow's corner extraction and 25 to 30 ps worse than the repair's,
since the capturing core leaf arrives 28 ps later with sign-off's wires while the L1 leaf and the data move 10 to 11
ps. The read pointers out of the core read 9 to 12 ps better. In func the ten worst endpoints (resets and stage
registers) differ by 1 to 9 ps, and shift equals capture row for row:

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst endpoint at ff_n40C_1v95
     - Sign-off
     - Flow
     - Repair
   * - func
     - ``u_l5_frontend.phase[1]`` removal
     - 0.143 ns
     - 0.144 ns
     - 0.150 ns
   * - shift, capture
     - ``u_l1_fifo.u_wr_gray_sync1.u_stage0/D``
     - 0.088 ns
     - 0.107 ns
     - 0.114 ns

The repair's 0.1 ns aim therefore leaves about 0.07 ns at sign-off on a Gray bit. Release 1.5's layout (run 48) gave
the same endpoints with the same figures to 0.1 ps, with sign-off less the flow's extraction at most -8.6 ps in func
and -21.5 ps in shift and capture.

SRAM observability
~~~~~~~~~~~~~~~~~~

In test the SRAMs are deselected and their read ports hold the last word read, which is unknown after power-up. Without
a bypass, a capture would load an uncontrolled value into every flop whose input depends on a read port within one
cycle, and the logic in front of the macros' pins would reach no flop at all. There are 352 such flops (run 33's
netlist, and run 39's in the same registers):

.. list-table::
   :header-rows: 1

   * - Register
     - Flops
     - Read port
   * - ``u_ring_l1.bank[0..1].read_word``
     - 2 x 32
     - L1 ring banks, port 0
   * - ``u_ring_l5.bank[0..4].read_word``
     - 5 x 32
     - L5 ring banks, port 0
   * - ``u_engine.p0_data``
     - 64
     - context RAMs, port 0
   * - ``u_engine.p1_data``
     - 64
     - context RAMs, port 1

Each wrapper therefore bypasses its macro in scan mode (next section), so that every one of these flops takes a
known value. Two checks in ``make checks`` hold this on the routed netlist:

- the capture simulation evaluates the synthesized netlist with the read ports unknown, and fails if any flop is
  unknown after a capture;
- ``make observability`` lists the cells whose output reaches no flop and no output port in capture, by class, and
  fails if any of them stands in front of a macro's pins.

Release 1.4 has no bypass, so a pattern on it must mask these flops at the unload that follows its capture.

SRAM test bypass
~~~~~~~~~~~~~~~~

With scan_mode high each wrapper's read data is a function of that wrapper's own port inputs in the same cycle, and
with scan_mode low it is the macro's:

.. list-table::
   :header-rows: 1

   * - Wrapper output
     - In scan mode
   * - ``sram_512x32.rdata``
     - ``wdata ^ {21'd0, addr, we, cs}``
   * - ``sram_256x32.rdata``
     - ``wdata ^ {22'd0, addr, we, cs}``
   * - ``sram_256x32.rdata1``
     - ``{wdata[15:0], wdata[31:16]} ^ {23'd0, addr1, cs1}``

Each input bit reaches one read-data bit through a single exclusive OR, so a fault on it shows in a flop whatever the
other bits hold, and the write data sets each read-data bit to either value. Port 1 of the context RAMs has no data
input, so it reads the write data turned by half a word, and its select and address go into bits that port 0 does not
use for its own.

The estimate was one 2-input mux and at most one XOR for each read-data bit: 352 muxes, 11 XORs in each 512 x 32
wrapper and 19 in each 256 x 32, 453 cells and a few buffers for scan_mode. Release 1.5's synthesis gave 520, since it
maps the mux to an a22o_1 with scan_mode and its complement, adds an inverter and a clkbuf_16 or buf_12 per wrapper for
those two nets, and folds chip select and write enable into the XORs with some and2, nand2 and a21o gates.

The mux sits on the half-cycle read path from the macro's dout pins to the read-data flops, which had 2.160 ns of setup
slack at ss_100C_1v60 without it (run 39). An a22o_1 costs about 0.4 ns there, so about 1.7 ns should remain with the
cell beside its pin. Release 1.5's ECO kept 1.581 ns (run 48), release 1.6 1.207 ns (run 50), and release 1.7
keeps 1.090 ns (run 53), with the mux where global placement puts it, near the logic that reads it. The other inputs
of each cell (the write data, the address and the selects) come from core_clk flops a full cycle earlier and are
timed only in shift and capture, where scan_clk runs at 40 ns. scan_mode is held by case analysis in every mode, so
its loads are judged for slew and capacitance alone. The bypass adds load to the write data and address nets, which
feed the macro's pins with 0.75 ns of slew allowed.

The bypass is part of the wrappers' RTL, so synthesis builds it with the rest of the design and gives each bypass
input the net of its macro pin. Global placement puts the bypass cells near the logic that reads the wrappers' data,
some 500 um from the pins, so repair would buffer the shared write data and address fanout and leave branches that
reach a macro pin alone, which no flop observes in capture (465 such cells in run 50). Placement
(``flow/bypass.tcl``) therefore records every bypass input of a data, address or web0 pin before global placement,
holds those cells through its repairs, and after the last repair joins the inputs to the net at the pin:

- an input within 200 um of its pin reads the pin's net;
- where a pin has none that near, its nearest input reads the pin's net if that net then slews at most 0.45 ns on
  placement estimates (sign-off has read such pins up to 1.36 times the estimate), and otherwise a buf_4 beside the
  pin reads the net for it;
- the write enable, which the bypass reads ahead of web0's inverter, reads web0's net through an inv_1 beside the pin;
- the other inputs of a pin, such as port 1's of a context RAM at the far edge, read the nearest net further up the
  pin's buffer chain with the same polarity.

The nets at the macro pins are then held, so no later repair gives a pin a branch of its own. Setup repair may still
size a held net's driver down, so the ECO stage sizes up the driver of any held net that slews over the repair bound
on the extracted wires (``flow/held_nets.tcl``). ``make observability`` fails the layout if any cell in front of a
macro pin still reaches no flop. The ECO that built
release 1.5's bypass on release 1.4's routed database is kept under ``eco/`` and is not part of the build.
