Verification
============

The top-level testbench, ``tb/trk_tb.sv``, drives the block only at its pins and compares every result word, register
read and error bit with the reference model in ``model/``. The model is bit-accurate: it is composed of one Python model
per unit (``lanes``, ``codes``, ``datapath``, ``engine``, ``host``) that were written from the specification before the
RTL, and ``model/trk_model.py`` plays a whole scenario through them. ``tests/cases/make_vectors.py`` turns each scenario
into four files under ``tests/cases/vectors/``: the L1 and L5 IF streams, the host script and the expected records.
The bench reads them with ``$readmemh`` and reaches nothing inside the design.

Stimulus
--------

``model/sky_signal.py`` synthesizes the satellites: for each channel a code phase, Doppler and Doppler rate, C/N0 and,
on C/A, 50 bit/s data. The signal is sampled at the lane rates with the IF at a quarter of the rate and quantized to the
2-bit lane format. The bench runs each lane clock from its own oscillator, with data changing 8 to 33 ns after l1_clk
rises and 3 to 12 ns after l5_clk rises, as the pins allow.

Runs
----

Each run is one plusargs entry of ``design.json`` and ends with ``BENCH PASS`` or ``BENCH FAIL``. Every run checks the
record format of :doc:`interface`, and checks each channel switch against 20 cycles from the records' cycle stamps. A
switch is not judged when res_ready was low or when skipped channels' records were ahead of the previous visit, because
the rotation can then stall; that is contention, not a switch.

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - Run
     - What it does
     - Review items
   * - workload
     - 2 ms snapshot, 16 L1 and 8 L5 channels tracking, with the NavIC code epochs 150 to 1,650 chips into the
       snapshot. Prints ``FIGURE rotation_2ms_cycles``. Checks that a C/A bit edge in the middle of the snapshot leaves
       the carrier rate within 60 Hz, and that code NCO phases of 100.05 and 100.95 chips are corrected in opposite
       directions. Its activity gives the power figure.
     - R10, R12, S1, S2
   * - qms
     - 0.25 ms snapshot with both lane clocks up to 100 ppm off nominal at a random phase. Prints
       ``FIGURE rotation_qms_cycles``. EPOCH and record word 1 match the model, ERRORS stays clear.
     - R10, R12
   * - rst_core
     - Core reset in the middle of a rotation with a host read pending; the read is repeated after the release and
       returns reset values; res_valid stays low; a new capture follows.
     - R1
   * - rst_l1
     - L1 reset inside its open window, released 12 ns after a rising edge with a marker in the next cycle, which must be
       lost because the synchronizer lets go only at the second edge; then a new capture.
     - R1
   * - rst_l5
     - L5 reset just before the capture epoch: the L1 channels are visited and the L5 channels reported with their lane
       failed; a marker in the cycle after the release, which must be lost.
     - R1, S3
   * - rst_host
     - Host reset with an access pending, an access in the first host cycle after it, random res_ready; arm refused,
       capture missed, ERRORS write-one-to-clear, unused addresses. The capture's L5 marker word reaches the core 40,918
       cycles after the L1 one, two short of half an epoch, and must pair with the same epoch.
     - R1
   * - host_context
     - Enable during a capture, rewrite during a rotation, a write that cancels a write-back in flight, reads during the
       pass and write-back, the high half held across a rotation, an interrupted rewrite that waits for its commit.
     - R3, R4, R5, S6
   * - r6_r7_gaps
     - Offset changes between snapshots (100, 140, 60), Doppler rates of plus and minus 0.9 Hz/s across gaps of 1 s and
       10 s, emulated by writing EPOCH, and random res_ready.
     - R6, R7
   * - r8_secondary
     - First chips 0 to 7 on every signal, a positioned channel that is not updated before the next pass, and a second
       snapshot an hour later, whose elapsed interval exercises every Booth digit of the multiplier.
     - R8, S4
   * - lane_ppm (two runs)
     - Three 0.25 ms snapshots, each under its own pair of lane clock offsets, with the lane words counted at every
       capture (see below).
     - none

The eleven runs take about 40 s of simulation together in the sign-off command's Verilator build, of which the two
lane_ppm runs take about 10 s. The L1 data changes at 12 ns after the rising edge in one cycle of eight and at 32.5 ns
in another, so a lane that sampled on the wrong edge would take the wrong samples.

Lane clock offsets
------------------

Each lane clock comes from its front end's own oscillator, so it can run up to 100 ppm off nominal at any phase to
core_clk. The lane_ppm scenario programs four L1 and four L5 channels and captures three 0.25 ms snapshots at epochs
3,000 to 3,002, with inter-band offsets of 400, 2,047 and 25 L5 samples. Before each arm the bench takes the next pair
of ``+ppm`` (L1 then L5, in ppm) for the lane periods, where ``r`` draws a value from the seed. A new period starts at
a rising edge, so the clock phase runs on, and the phases of both lanes are drawn from the seed before the clocks
start. The model allows for 100 ppm of drift when it orders host accesses against marker words.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 6 12 24

   * - Run
     - L1 ppm
     - L5 ppm
     - Seed
     - Snapshots
     - Compared
   * - ``+test=lane_ppm +seed=21 +ppm=-100,-100,+100,+100,r,r``
     - -100, +100, drawn (+14.4)
     - -100, +100, drawn (+34.7)
     - 21
     - three of 0.25 ms
     - every record word and the EPOCH, ERRORS, STATUS, CH_VALID and CH_POSITIONED reads with the model, lane words
       at each capture
   * - ``+test=lane_ppm +seed=22 +ppm=-100,+100,+100,-100,r,r``
     - -100, +100, drawn (-7.3)
     - +100, -100, drawn (+40.6)
     - 22
     - three of 0.25 ms
     - as above
   * - ``+test=qms +seed=5``
     - drawn (-31.2)
     - drawn (-20.4)
     - 5
     - one of 0.25 ms
     - the same with the model, no lane word count

The bench cannot see inside the FIFOs, so it counts the lane words at the capture. A lane's capture is done once the
core has read the last word of its window. The model gives the lane sample that ends that word, and the bench notes the
edge of l1_clk or l5_clk that samples it. From a word and a half before that edge the bench reads STATUS back to back,
one read about every 0.31 us, until both lanes are done. A lane whose capture is done by that edge has had a word read
twice (``word doubled``). If a read that starts more than half a word (16 lane periods, 0.98 us on L1 and 0.39 us on L5)
after that edge still finds the capture open, the core is waiting for a word that was lost (``word lost``). A dropped or
repeated word moves the end of the capture by a whole word, 1.96 us on L1 and 0.78 us on L5. The window opens on the
marker word of the armed epoch, and the EPOCH reads and the records tie that word to the model, so the words that the
core read in the window equal the words that the lane sent. In the passing runs the last read that found a window open
started at most 0.09 us after its last sample.

``make lane-ppm`` runs the lane_ppm entries of ``design.json`` in the simulator in four states. ``make lane-ppm-test``
applies ``tests/cases/lane_fifo_drop_word.sed`` to a copy of ``lane_fifo.v``, so that each FIFO drops the 65th word
after its reset without raising its lost flag. Word 64 lies inside the first window of both lanes. The target runs the
first lane_ppm run on that copy and expects ``BENCH FAIL`` with both messages::

    ERROR 360358.0 ns [lane_ppm_capture_0] L1 word lost: capture still open 1.947 us after its last word was sent, limit 0.977 us
    ERROR 360358.0 ns [lane_ppm_capture_0] L5 word lost: capture still open 0.693 us after its last word was sent, limit 0.391 us

Unit benches
------------

Each unit has a short bench of its own under ``tb/unit/``, run against vectors from its model:

.. list-table::
   :header-rows: 1

   * - Bench
     - Scope
   * - lane_frontend_tb
     - mixing, decimation, packing and epoch tags, with restarts in the stream
   * - lane_fifo_tb
     - lane clocks at 100 ppm and random phase, 40 resets of either side per seed, overrun; no word lost or doubled
   * - snap_capture_tb
     - windows at every length, offsets up to 4,095, pairing at the half-epoch boundary, refused and missed arms,
       restarts in the window
   * - ring_bank_tb
     - every pair read of both rings on the kit's SRAM model; writes blocked in scan mode
   * - sram_wrapper_tb
     - both SRAM wrappers on the kit's macro models: a read and a write on every port in the first cycle after 1 to
       500 idle cycles, each macro clock edge matched to its access, the rings' port 1 clock held low, and shift mode
       with every select high, and the bypass's read data in scan mode against the table in :doc:`plan`
   * - code_gen_tb
     - the window of each signal across code epochs, loads and slews, against ``model/codes.py``
   * - datapath_tb
     - reader, NCOs and correlator at TAPS 6, 8 and 12, on boundary phases and extreme rates
   * - engine_tb
     - three snapshots through the pass, switches and loop updates, host writes in flight, same-row holds; the signal
       type of records that are not visited after a core reset, and row 9 writes cut by a core reset at 24 points
       around the grant, with the type compared to the RAM's row
   * - host_port_tb
     - the four-phase port at asynchronous clocks with resets of either side; a core reset swept from 0 to 150 ns into
       reads and writes, with the next access raised in the reset, in the first cycle after it or held (2,196 cases)
   * - result_stream_tb
     - the stream under random back-pressure

``make unit`` runs every bench in ``tb/unit/`` on the RTL in the simulator in four states, and the engine bench a
second time on the RAM wrapper with the kit's macro model. It prints one line per bench and takes about 12 s, and
``make ci`` runs it. ``make unit-test`` gives the benches nine broken copies of the RTL, each of which must fail
with its own message: gate enables taken a cycle late, ring port 1 clocked from port 0's gate, a context RAM port 1
gate always enabled, an inverted bypass select and a bypass word without chip select (the SRAM wrapper bench), the
ring gates held shut (the ring bank bench, which compares in four
states, so that unknown read data fails), a host request kept through a core reset (the host port bench), and the
channel types cleared by a core reset or taken a cycle before the RAM takes row 9 (the engine bench).

``tests/cases/code_first_chips.py`` checks the generators' first chips against figures published in the ICDs.

Own checks
----------

The sign-off command does not trace scan chains, look for unknowns after reset, or measure the clock and Gray pointer
targets, so short scripts of our own do (``make checks``; ``make checks-test`` feeds each a broken input and expects it
to fail).

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Check
     - What it does
     - Broken input it rejects
   * - scan-flush
     - Shift mode on the stitched netlist in four states: a marker with the chain number, then 0011 repeated, enters
       every scan_in and must leave its scan_out after exactly the chain length from the stitch report.
     - a chain with one link tied low
   * - reset-x
     - All four resets with clocks running, released in a staggered order and then each alone; res_valid, res_last,
       host_ack and scan_out, and res_data and host_rdata while valid, must never be unknown after release. Runs on
       the RTL and the synthesized netlist.
     - res_valid without its reset
   * - clock-trees
     - Latest arrival at every register, latch and SRAM clock pin, per domain in function mode and for scan_clk over all
       four trees in shift mode, at ss_100C_1v60 and ff_n40C_1v95: insertion at most 3.5 ns on core_clk and 3.0 ns on the
       others, skew at most 0.6 ns. In function mode at ss_100C_1v60, core_clk at the registers behind res_valid,
       res_last, res_data and res_ready within 3.0 to 3.5 ns.
       In function mode port 0 of every macro and port 1 of each context RAM must see core_clk; the rings' port 1
       pins, tied low, and in shift mode every macro pin, behind its shut gate, see none and are counted apart.
     - limits of 0.1 ns; three delay cells on one branch; three delay cells on the res_valid register's clock; L5
       bank 2's port 0 clock tied low
   * - gray
     - For each Gray pointer bit, the arrival at its first synchronizer stage measured from the launch clock's edge at
       its port (launch latency, clock-to-Q and wire), and that arrival less the first stage's own clock arrival:
       spread of the four bits at most 1.0 ns both ways, each at most 10 ns.
     - limits of 0.1 ns; three delay cells on one bit; three delay cells on one first stage's clock
   * - gating
     - The workload run on the RTL with a counting copy of ``clock_gate``: every gate's share of enabled cycles after
       core_rst_n is released, which must stay under 0.9, and from the synthesized netlist the registers and macro pins
       behind each gate. Every gate must report and the bench must pass.
     - a context RAM's port 1 gate enabled in every cycle
   * - gating-timing
     - Setup and hold of every clock gate's enable at its rising clock edge, in all three modes at ss_100C_1v60 and
       ff_n40C_1v95, with the three worst of each and the worst path in full.
     - a slack floor of 100 ns
   * - scan-def-check
     - Traces every chain back from scan_out[n] in the routed netlist, through buffers, inverters and lockup latches,
       and compares order, length, lockup latches, each flop's clock domain and each link's inversions with the scan
       definition, which is written from the stitched placement (``make scan-def``).
     - two swapped elements; a flop left out; an inverter added on one link; a cut chain; a line not understood; a
       missing netlist; a stitch count that disagrees with the placement
   * - capture-sim
     - The routed netlist in test mode at zero delay: all eight chains loaded, one scan_clk edge with scan_en low, all
       unloaded, every flop compared with its next state evaluated independently from the synthesized netlist with
       the Liberty cell functions, the chain order taken from the scan definition. Eight patterns, 0011 along each
       chain with the inputs low and seven random ones with random inputs. Flops whose next state depends on an SRAM
       read port are unknown and not compared.
     - one flop's D rewired to another register; two scan inputs swapped; two elements of a chain swapped in the
       definition

``make gating-mutants`` holds each kind of clock gate's enable low in a copy of the RTL (a ring's port 0 and each
context RAM port) and runs the workload, which must fail; a mutant that passes goes through every other run before it
counts as a survivor. The sign-off command's own mutants are drawn from the RTL and may or may not land on a gate.

The timer holds tie outputs, and scan_en and scan_mode under case analysis, at their values and leaves every net
behind them out of its slew and capacitance checks. Run 32 reached sign-off with repair inverters on the macro gates'
tie net slewing at up to 1.66 ns, so the ECO stage ends with ``flow/constant_nets.tcl`` and stops on any constant net
over its limit (``make constant-nets`` runs it alone on the ECO database). It lifts the case analysis, times each
tie's own net as the timer models the tie (an ideal source into its extracted wire, with the tie's Liberty
capacitance limit checked apart), and puts the kit's strongest buffer in each tie's place so that the cells behind it
are timed live. Slews are held 15% under the limit, as repair holds them. On run 32's database it fails 28 pins, among
them all 24 that sign-off failed, and reads 3 to 14% lower than sign-off. Run 33's passes, with 489 nets behind scan_en
and scan_mode and 168 behind 107 tie outputs, the worst at 0.594 ns. ``make constant-nets-test`` moves the eleven
test enables onto one tie and a pair of inverters beside L5 bank 2, as in run 32, and expects every gate to fail. A
bare tie at the same place reads 0.43 ns and passes. Nets held constant in one mode only are left to the other mode's
report.

``make capture-paths`` lists the capture mode's hold paths on the finished layout by class (into a scan data pin, at a
lockup latch, from a port, between former domains, within one) at both corners, from the sign-off parasitics.

The timing limits stand once, in ``scripts/limits.tcl``, and the gating check's in ``scripts/gating_report.py``. The
clock and Gray figures are only meaningful on a database with clock trees, and only final with the sign-off command's
extracted parasitics.

Known gaps
----------

- Lost-word errors (ERRORS bits 0 and 1) cannot be provoked from the pins at the specified lane rates; the FIFO unit bench
  covers them.
- The lane word count judges the capture windows only. A word lost or doubled outside a window changes nothing at the
  pins unless it carries a marker, which the EPOCH reads catch. The ``word doubled`` message has no failing test of
  its own.
- The lane_ppm runs change the lane periods in steps between captures, not while a window is open.
- An L5 capture missed through the pairing alone is not run.
- The top-level bench runs at the built TAPS of 6 only; the datapath bench covers 6, 8 and 12, and the engine bench 8.
- r6_r7_gaps shows bit-exactness, not tracking quality (see :doc:`design_review`).
- With the kit's cell models, Verilator lets a kit flop sample its neighbour's new value on the same edge, so a locally
  built bench sees the two-flop synchronizers as one flop. The sign-off command's own cell models do not, and its bench
  run is the reference.
- The pairing case of rst_host rests on the model's 77 ns offset between the lanes' marker words, fitted to the RTL's
  latency on eleven pairings. A change of FIFO or front-end latency may need its markers placed again; the model would
  not notice, and the run would fail against the RTL.
- The capture simulation runs at zero delay, so capture timing rests on the sign-off command's slack in mode
  capture. Its expected values and the routed netlist both come from the synthesized netlist, so a fault made in
  synthesis is left to the equivalence checks. Eight patterns catch a wrong D net only where the two nets differ in
  one of them (the rewired test flop differed in three).
- No simulation covers scan_mode changing while a clock is high (review item C4); the protocol alone prevents it.
- Each unit bench runs once at its default settings in ``make unit``, so the datapath bench's other TAPS values are
  not in the target. The engine bench has no watchdog of its own, so a hang is stopped by the target's 120 s time-out.
- The host port bench's core reset sweep completes an access in about 100 ns, so its reset times from about 102.5 to
  150 ns fall after the acknowledge. Whether a dropped context write reached the RAM is not checked, and a request
  that host_clk first samples less than a cycle before the core reset may be served or dropped (96 of the 2,196 cases
  were served), which the bench accepts either way.
- The engine bench pulses the engine's own reset for four cycles, not the block reset through its synchronizer, and
  only while the engine is idle. Its row 9 write sweep runs at zero delay and never asserts the reset on a clock edge.
- The capture simulation's limit of no unknown flop was last seen to fail in run 48, on release 1.4's netlist, and no
  broken-bypass case of the capture simulation runs on the synthesized layout (release 1.5's inverted-select case
  found its cells by the ECO's names). The wrapper bench's broken copies in ``make unit-test`` cover the bypass logic.
- Two mutants change nothing at the pins and are left: the divider's quotient and the CORDIC's running flag without
  reset. Every reader of either waits for a start that rewrites it.
- Placement judges a held macro pin net's slew on placement estimates (0.45 ns) and the ECO stage on its own
  extraction (0.6375 ns); nothing between those stages looks at held nets, whose drivers the clock tree and route
  stages' setup repairs may size down. Sign-off's electrical check is the only judge on the final wires.
- ``make cell-count-bound`` shares its limit code with ``make cell-count``, whose test (``cell-count-test``) shows a
  low limit failing; the bound has no failing case of its own.
