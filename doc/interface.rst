Tracker interface
=================

This note specifies what the navigation processor, the host and the front ends see at the pins of ``trk``: ports, the
register map, the context rows, the result record, and the outcome wherever two requests can meet. It is written to be
verified from. The internals are in :doc:`plan`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Timing at the pin (ns, min / max)
   * - core_clk
     - in
     - 1
     - 81.84 MHz
     -
   * - l1_clk, l5_clk
     - in
     - 1
     - 16.368 MHz, 40.92 MHz, forwarded with the samples
     -
   * - host_clk
     - in
     - 1
     - 48 MHz
     -
   * - scan_clk
     - in
     - 1
     - 25 MHz, shift mode only
     -
   * - core_rst_n, l1_rst_n, l5_rst_n, host_rst_n
     - in
     - 1 each
     - asynchronous assertion, active low
     -
   * - l1_data, l1_epoch
     - in
     - 2, 1
     - l1_clk
     - change 8.0 at the earliest and settle by 33.0 after l1_clk rises at the pin
   * - l5_data, l5_epoch
     - in
     - 2, 1
     - l5_clk
     - 3.0 / 12.0 after l5_clk rises at the pin
   * - res_valid, res_data, res_last
     - out
     - 1, 32, 1
     - core_clk
     - 0 / 4.9 from the mean register clock arrival
   * - res_ready
     - in
     - 1
     - core_clk
     - 0 / 4.9
   * - host_req, host_we, host_addr, host_wdata
     - in
     - 1, 1, 10, 32
     - host_clk
     - 0 / 10.4
   * - host_ack, host_rdata
     - out
     - 1, 32
     - host_clk
     - 0 / 10.4, 20 fF
   * - scan_mode, scan_en
     - in
     - 1, 1
     - static: 0, 0 in function, 1, 1 in shift
     -
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - scan_clk
     - 40% of the period

Every input is driven by a sky130_fd_sc_hd__buf_2 and every output other than the host port's carries 10 fF.

Sample lanes
------------

l1_data and l5_data carry 2-bit sign and magnitude IF samples at 16.368 and 40.92 MSps (bit 1 set for a negative sample,
bit 0 set for a magnitude of 3). The epoch input is high in the cycle whose sample is the first of a 1 ms epoch. The
lane clocks and epoch markers must keep running through RF-off gaps, so that the epoch count follows real time. The
markers of the two lanes must stay within half an epoch (0.5 ms) of each other for the L5 epoch to pair with the right L1
epoch.

Host port
---------

The host port is a four-phase request/acknowledge port on host_clk.

1. The host drives host_we, host_addr and host_wdata and raises host_req. It holds all of them until host_ack rises.
2. The block performs the access and raises host_ack. For a read, host_rdata is valid while host_ack is high.
3. The host lowers host_req.
4. The block lowers host_ack. The host may start the next access in the following cycle.

An access takes about four host cycles plus four core cycles, and an access to a context row can wait up to one channel
switch (20 core cycles) more. host_ack is never raised while the host or the core domain is in reset, and an access that
is pending when either reset is asserted is dropped without an acknowledge. The host must lower host_req before it
retries after a reset, because a request held through a core reset starts nothing. A request raised while the core is
in reset, which includes one that host_clk first samples then, is performed once the core is out of reset. A request
still high when a host reset ends is taken as a new access.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x54524B31
     - block identifier
   * - 0x001
     - CTRL
     - W
     - 0
     - bit 0: arm a capture with CAP_EPOCH and CAP_CFG
   * - 0x002
     - CAP_EPOCH
     - RW
     - 0
     - start epoch E of the next capture
   * - 0x003
     - CAP_CFG
     - RW
     - 0x0000_0008
     - bits 3:0 length in quarter milliseconds (1 to 8), bits 27:16 inter-band offset O in L5 samples
   * - 0x004
     - CH_ENABLE
     - RW
     - 0
     - bits 23:0, one bit per channel
   * - 0x005
     - CH_COMMIT
     - W
     -
     - bits 4:0: channel whose context is complete; sets its valid bit
   * - 0x006
     - STATUS
     - RO
     -
     - bits 2:0 L1 capture state, 5:3 L5 capture state, 6 L1 lane up, 7 L5 lane up, 8 pass busy, 9 rotation busy,
       10 capture complete
   * - 0x007
     - EPOCH
     - RW
     - 0
     - L1 epoch count, the block's time base; a write sets it
   * - 0x008
     - CH_VALID
     - RO
     - 0
     - bits 23:0
   * - 0x009
     - CH_POSITIONED
     - RO
     - 0
     - bits 23:0
   * - 0x00A
     - ROT_CYCLES
     - RO
     - 0
     - core cycles of the last rotation
   * - 0x00B
     - LOOP_L1
     - RW
     - 0
     - loop gains of channels 0 to 15 (see :doc:`engine`)
   * - 0x00C
     - LOOP_L5
     - RW
     - 0
     - loop gains of channels 16 to 23 (see :doc:`engine`)
   * - 0x00D
     - ERRORS
     - RW1C
     - 0
     - bit 0 L1 word lost, 1 L5 word lost, 2 arm refused, 3 L1 capture missed, 4 L5 capture missed
   * - 0x200 + 2r + h
     - CTX
     - RW
     - undefined
     - context row r (0 to 239); h = 1 is bits 63:32, h = 0 bits 31:0

Other addresses read 0 and ignore writes. LOOP_L1 and LOOP_L5 must be written only while STATUS bit 9 is clear, because
an update running at the write can use some fields of each value.

.. list-table:: Capture states
   :header-rows: 1

   * - Code
     - State
   * - 0
     - idle
   * - 1
     - waiting for the start epoch
   * - 2
     - window open
   * - 3
     - done
   * - 4
     - failed

Context rows
------------

A context row is 64 bits. The host writes a row high word first and low word second: the high word waits in a holding
register and the low word writes the whole row in one cycle. It reads a row low word first, which reads the whole row and
keeps the high word for the read that follows. Reads and writes have separate holding registers. Any other order is
allowed but combines halves of different accesses.

Channel c owns rows 10c to 10c + 9.

.. list-table::
   :header-rows: 1

   * - Row
     - Bits
     - Field
     - Written by
   * - 0
     - 47:0
     - carrier phase at the first sample of the last update's snapshot, cycles x 2^48
     - host, loop update
   * - 0
     - 63:48
     - positioned overlay state, bits 15:0
     - pass
   * - 1
     - 47:0
     - carrier rate, cycles per sample x 2^48, signed
     - host, loop update
   * - 1
     - 51:48
     - positioned overlay state, bits 19:16
     - pass
   * - 2
     - 47:0
     - code phase, code periods x 2^48
     - host, loop update
   * - 2
     - 61:48
     - positioned guard chip
     - pass
   * - 3
     - 47:0
     - code rate, code periods per sample x 2^48
     - host, loop update
   * - 3
     - 58:48
     - positioned secondary index
     - pass
   * - 4
     - 31:0
     - epoch E_u of the last update
     - host, loop update
   * - 4
     - 43:32
     - offset O_u in force at the last update
     - host, loop update
   * - 4
     - 54:44
     - secondary index of the period holding the last update's first sample
     - host, loop update
   * - 5 to 7
     - 191:0
     - generator start state (see Generator start state)
     - host
   * - 8
     - 63:0
     - positioned generator state, bits 63:0
     - pass
   * - 9
     - 50:0
     - positioned generator state, bits 114:64
     - pass
   * - 9
     - 52:51
     - signal: 0 GPS L1 C/A, 1 NavIC L1 SPS pilot, 2 GPS L5 pilot, 3 Galileo E5a pilot
     - host
   * - 9
     - 56:53
     - early tap
     - host
   * - 9
     - 60:57
     - late tap
     - host

Unlisted bits are reserved: the host writes them as 0 and the engine keeps them. Channels 0 to 15 must carry an L1 signal
and channels 16 to 23 an L5 signal.

Rows 5 to 7 hold the generator start state as one 192-bit value, row 5 in bits 63:0. Its fields depend on the signal.

.. list-table:: Generator start state
   :header-rows: 1

   * - Signal
     - Row
     - Bits
     - Field
   * - GPS L1 C/A
     - 5
     - 9:0
     - G2 register state, G2's next ten output chips with the first in bit 9 (PRN 1: 0337 octal, the complement of the
       first ten C/A chips that IS-GPS-200 lists as 1440). G1 starts at all ones.
   * - NavIC L1 pilot
     - 5
     - 54:0
     - primary code register R0, first chip in bit 54
   * - NavIC L1 pilot
     - 6
     - 54:0
     - primary code register R1, first chip in bit 54
   * - NavIC L1 pilot
     - 7
     - 4:0
     - primary code register C, first chip in bit 4
   * - NavIC L1 pilot
     - 7
     - 14:5
     - overlay code, first register, first chip in bit 14
   * - NavIC L1 pilot
     - 7
     - 24:15
     - overlay code, second register, first chip in bit 24
   * - GPS L5 pilot
     - 5
     - 12:0
     - XB register state, first chip in bit 0. XA starts at all ones.
   * - Galileo E5a pilot
     - 5
     - 13:0
     - X2 start value as the ICD gives it, first chip in bit 13. X1 starts at all ones.
   * - Galileo E5a pilot
     - 6 and 7
     - 163:64 of the start state
     - CS100 secondary code, chip s in bit 64 + s, which is the ICD's hexadecimal value reversed

Result record
-------------

Each channel of the rotation's enable mask produces one record of 8 + 2 TAPS words (20 at the built TAPS of 6), in channel order.
res_last marks the last word. The stream follows valid/ready: a word moves in a cycle with res_valid and res_ready both
high, and res_valid, res_data and res_last hold until then.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - bits 4:0 channel, 6:5 signal, 7 visited, 8 stale or invalid, 9 unpositioned, 10 lane capture failed, 31:16
       rotation count
   * - 1
     - snapshot start epoch E
   * - 2
     - bits 15:0 rotation cycle of the first group, 31:16 rotation cycle of the last group
   * - 3
     - carrier phase used at the first sample, bits 47:16
   * - 4
     - code phase used: bits 31:18 chip, 17:0 the chip fraction's top 18 bits
   * - 5
     - bits 10:0 secondary index at the first sample
   * - 6, 7
     - prompt I and Q of the first half, sign-extended
   * - 8 + 2t, 9 + 2t
     - tap t I and Q over the snapshot, sign-extended

A channel that is not visited (stale, unpositioned, or its lane's capture failed) still gets its record, with every word
after word 1 zero.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - l1_rst_n
     - The L1 front end stops and restarts on the first epoch marker after release. The L1 FIFO is blocked on both sides
       and emptied. A waiting or open L1 capture fails, and so does a waiting L5 capture, because the L5 lane pairs no
       epoch until L1 runs again. An open L5 capture goes on. An arm while L1 is down fails both lanes. A capture of the
       first epoch after the restart can fail on L5 as missed, since L5 pairs again only from its first epoch flag after
       the first L1 one. All 24 valid bits are cleared, because the time base lost epochs. The other domains run on.
   * - l5_rst_n
     - The same for the L5 lane. A waiting or open L5 capture fails, and the valid bits of channels 16 to 23 are cleared.
       L1 capture and the L1 channels continue: the rotation starts once the L1 capture is done, and reports the L5
       channels with their lane failed.
   * - core_rst_n
     - Clears the core: epoch count, captures, valid and positioned bits, registers, rotation and result stream
       (res_valid low). Both lane FIFOs are blocked and emptied, and the lanes drop words until the core runs again. The
       host port acknowledges nothing until the core is out of reset, and a pending access is dropped. Context RAM
       contents and the channels' signal types are kept but no context is valid.
   * - host_rst_n
     - Clears the host side of the port. A pending access gets no acknowledge, but one that has reached the core is
       performed. The core keeps every register and goes on.

A core or lane reset during a rotation can leave rows 0 to 4 of the channel being written back partly updated, so
rewrite a context, not only commit it, after such a reset.

A reset must last at least 250 ns (four l1_clk cycles). After the release the block is ready in the cycle after the
release reaches its synchronizer's output (two cycles of that domain's clock).

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Host access to a context row during a switch, pass step or write-back
     - The engine goes first. The host access waits, at most one switch.
   * - Host access to the row that the engine uses on the other port of the same bank in that cycle
     - The host access is held one cycle, so that no read sees a row being written.
   * - Host write to any row of channel c
     - Clears c's valid and positioned bits and cancels any write-back of c still in flight, so the host's values stand.
       c is neither positioned nor visited nor updated until the host writes CH_COMMIT with c.
   * - Host write to channel c while the pass is positioning it
     - The pass does not write c back and c stays unpositioned. Its next chance is the next capture.
   * - CH_ENABLE changed while a pass or rotation runs
     - No effect on them: both use the mask latched when the pass started. The new mask applies from the next capture.
   * - Capture armed while a capture is waiting or open
     - Refused: ERRORS bit 2 is set and nothing else changes.
   * - Capture armed after the capture is complete but before its rotation starts (the pass still running)
     - Accepted, and the pending rotation is dropped. Only a capture that failed on both lanes completes that early.
   * - EPOCH written while a capture waits or is open
     - Every epoch flag that reaches the core after the write counts from the new value, on both lanes, so a window can
       open at the new numbering or fail as missed.
   * - Capture armed during a rotation
     - Refused: ERRORS bit 2 is set. The rotation still extrapolates to the snapshot in the rings, so the next capture
       can only be armed once STATUS bit 9 is clear. A lane whose window would open while a rotation runs fails as
       missed.
   * - res_ready low
     - The record waits, and the next record waits behind it. The rotation stalls only when a record is ready while the
       previous one has not left; a stall is not a switch without contention.
   * - Host read of a context row during a rotation
     - Returns the row as it stands, which may be before or after the engine's write-back of that channel; the order is
       free.
