Design review
=============

The plan was reviewed twice against the requirements alone, by reading and by working concrete cases through it. Each
row below is a fault that was shown with a failing case, the fix that the specification now carries, and the bench run or
script that covers it. Bench runs are named by their plusargs (``+test=NAME``) and are listed in :doc:`verification`.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With both FIFO pointers at 5, a lane reset alone clears the write pointer, so the core sees 11 words in an
       8-word FIFO and counts an epoch twice; a short lane reset restarts the mixer at an arbitrary phase.
     - serious
     - Each lane FIFO resets as a unit through a request, hold and acknowledge handshake; the core discards words up to
       the first epoch flag; the front end restarts on the first marker; per-channel valid bits.
     - runs rst_core, rst_l1, rst_l5, rst_host; FIFO unit bench with 40 resets of each side per seed
   * - R2
     - A flush pattern puts 0 on the core reset synchronizer's output and clears every core flop mid-shift.
     - serious
     - The synchronizer output is held inactive while scan_mode is high.
     - scan shift simulation through every chain (not built yet; listed as open)
   * - R3
     - A channel enabled after the pass has skipped it is visited with its generator at chip 0.
     - serious
     - Enable mask latched at the pass; positioned bit set by the pass and cleared by any host write; unpositioned
       channels are skipped with a flag.
     - run host_context
   * - R4
     - A host rewrite of channel 12 during channel 13's visit is overwritten by channel 12's write-back; a read of a row
       being written returns undefined data.
     - serious
     - A host write cancels the channel's write-back in flight; a same-row access on the other port is held a cycle.
     - run host_context; engine unit bench (same-row hold seen and checked)
   * - R5
     - A 48-bit rate written low word first is used half old and half new by a switch between the writes.
     - serious
     - Both halves of a 64-bit row are written in one cycle through a holding register.
     - run host_context (high half held across a rotation)
   * - R6
     - An offset change from 100 to 140 samples moves every L5 replica by 40 chips.
     - serious
     - Each context records the offset in force at its update; elapsed samples add the change of offset.
     - run r6_r7_gaps (offsets 100, 140, 60)
   * - R7
     - At 0.9 Hz/s and 1 s gaps the phase error per update exceeds what a phase discriminator can correct, and the rate
       error grows.
     - serious
     - The carrier frequency is measured inside each snapshot from the prompt's two halves.
     - run r6_r7_gaps (plus and minus 0.9 Hz/s, gaps of 1 s and 10 s); see the note below
   * - R8
     - With the first chip at 3.2 and TAPS 8 the pass positions in the previous period but stores the next secondary
       index, so the snapshot's periods get bits n+1 and n+2.
     - serious
     - The pass stores the secondary index in force at the guard chip, one below when the guard wraps.
     - run r8_secondary (first chip 0 to 7 on every signal)
   * - R9
     - scan_clk passes through all four trees, so a 3.24 ns core branch breaks shift mode's 3.0 ns insertion limit and
       0.6 ns skew.
     - serious
     - Core and scan clocks enter mid-south, balancing delay on the scan feeds of the other trees; the SRAM clock pins
       leave the core tree for lines of their own (run 12); scan_clk enters the core mux from its pin with no buffer
       (run 15); inverter trees with a non-default rule on the upper levels (run 20); a gate in the south row of
       macros lets the logic gather round the clock pins, the lanes' registers are fenced, and the scan feeds are
       inverter lines balanced to the core tree (runs 23 and 24).
     - own check clock-trees in both modes at ss and ff on sign-off parasitics: scan_clk 2.78 ns, skew 0.44 ns
       (run 25), where release 1.1 took 3.28 ns (run 21)
   * - R10
     - Two radix-2 divisions take 96 cycles and push the 0.25 ms rotation to 3,124 cycles.
     - minor
     - One reciprocal from a radix-4 divider; the update takes at most 67 cycles.
     - engine unit bench (62 cycles measured); runs workload and qms (rotation figures)
   * - R11
     - A 10% derate on the typical-only SRAM views hides a read delay that is about twice as long at ss.
     - minor
     - The constraints derate the macros by 2.0 late at ss and 0.64 early at ff.
     - sign-off sdc check
   * - R12
     - Two phases and two rates fill six words, so the stamp needs a fourth read cycle.
     - minor
     - Ten rows are read over both RAM ports in five cycles; vis_start comes 10 cycles after the last group.
     - switch check in every run (at most 15 cycles seen)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At one sample per chip, code NCO phases of 100.05 and 100.95 chips give identical taps, so the delay loop keeps
       up to a chip of bias.
     - serious
     - The delay error is taken against the replica's sampled phase: the mean sub-sample fraction over the snapshot,
       less one half, is subtracted before the code phase is corrected.
     - run workload, check code_fraction (corrections of opposite sign)
   * - S2
     - A C/A data-bit inversion at the middle of a 2 ms snapshot reads as a 500 Hz carrier error.
     - serious
     - For C/A the angles are folded to half a cycle and the frequency term is skipped when one half is under half
       of the other.
     - run workload, check ca_bit_inversion
   * - S3
     - An L5 reset around the capture epoch leaves the L5 window unopened, and the rotation waits for it forever.
     - serious
     - A lane that goes down while waiting or open fails its capture; the rotation starts when each lane is done or
       failed and reports the failed lane's channels.
     - run rst_l5
   * - S4
     - A positioned channel that is not updated has its secondary index stepped by the pass and again at the next pass.
     - serious
     - The pass never writes the stamp or its secondary index; positioned values are kept in separate fields.
     - run r8_secondary; engine unit bench
   * - S5
     - A lane reset clears the FIFO's core-side flops asynchronously, in the setup window of the running capture.
     - serious
     - Neither reset clears a flop of the other side; transfers are blocked before the pointers are cleared.
     - FIFO unit bench; runs rst_l1, rst_l5. A zero-delay simulation cannot show metastability, so the structure is also
       held by the sign-off crossings check.
   * - S6
     - The engine writes back a context that the host has half rewritten.
     - serious
     - The first host write clears the valid bit and cancels the write-back; a commit write sets it again.
     - run host_context

Clock gating
------------

Release 1.3 gates the SRAM clock pins (:doc:`plan`, Power). Each row is a hazard that the gates bring and the run or
check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A ring is read in the first cycle after a long idle span. A gate that opened a cycle late would give the macro
       no edge for that read, and the word pair would carry the previous read's data.
     - serious
     - The enable is the macro's select in the cycle of the access itself. The gate's latch takes it while the clock
       is low, so the rising edge of that cycle passes, and the falling edge that reads or writes belongs to the same
       pulse.
     - every bench run (rings are read after idle spans between visits); gating mutant ring_macro; gating check
       (L1 rings enabled in 4.3% of cycles, L5 in 2.2%); SRAM wrapper bench (``make unit``: a ring and a context RAM
       read and written in the first cycle after 1 to 500 idle cycles, every macro clock edge matched to an access,
       and a copy whose gates take the enable a cycle late fails)
   * - G2
     - A host read or write of a context row arrives while the engine is idle and both context RAM gates are shut.
     - serious
     - Host accesses reach the RAMs through the engine's own port selects (p0_cs, p1_cs), registers that open the gate
       of the port they use in the cycle of the access.
     - run host_context (reads and writes between and during switches and write-backs); gating mutants context_port0
       and context_port1; SRAM wrapper bench (a context RAM port 0 read and write and a port 1 read in the first cycle
       after an idle span, alone and in the same cycle)
   * - G3
     - A core or lane reset arrives while a gate is shut, or is released with a select still high.
     - minor
     - The gates hold no state beyond their latch. The selects come from registers that the core reset clears, so the
       latch passes a low enable while the clock is low, and the first edge after the release is shut unless an access
       is due.
     - runs rst_core, rst_l1, rst_l5 and rst_host; reset-x check on the RTL and the synthesized netlist
   * - G4
     - Shift mode is entered or left with gates shut, and a macro sees a pulse while its inputs shift.
     - minor
     - scan_mode clears every select, and the gates' test enables are tied low, so the macros see no clock in either
       scan mode and the chains run through flops alone. The first functional edge after scan_mode falls passes only
       for an access.
     - scan flush of all eight chains; clock-trees check (every macro pin without a clock in shift mode);
       gating-timing in shift mode; SRAM wrapper bench (20 cycles of shift mode with every select high give no macro
       clock edge and no write, and the first access after scan_mode falls returns the old data)

Capture cycle
-------------

Release 1.4 times and simulates the capture cycle (:doc:`plan`, Test). Each row is a hazard of that cycle and the run
or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A Gray pointer bit is launched on the core tree and captured on a lane tree up to 0.23 ns later, through a path
       with no logic. Under one scan_clk the capture flop takes the new value, and the unload differs from the
       pattern's expectation on the tester.
     - serious
     - The ``capture`` mode times every path between former domains with a hold check at both corners, and the flow
       repairs capture hold after func and shift in each stage that repairs hold.
     - sign-off slack in mode capture at ss_100C_1v60 and ff_n40C_1v95; ``make capture-paths`` (capture hold paths by
       class on the sign-off parasitics); the stages' ``capture_*.txt``
   * - C2
     - A reset synchronizer output or a clock mux select changes between load and unload, so that the capture clears
       flops or a tree sees a short pulse.
     - serious
     - scan_mode stays high from entry to exit, and it holds every synchronizer's output inactive. The reset pins are
       held inactive throughout, and the capture mode holds scan_mode by case analysis.
     - capture-sim (an asynchronous set or reset that is active or unknown in test fails its evaluation); crossings
       in mode capture (the reset pins' entry)
   * - C3
     - The first capture after power-up loads a read data register from an SRAM read port that has never been
       clocked, so its unload is unknown.
     - minor
     - The 352 flops that take read data within one cycle are named in :doc:`plan` (SRAM observability), and a pattern
       on release 1.4 must mask them. The SRAM test bypass gives them known values in scan mode (B1 to B10).
     - capture-sim, which allows no unknown flop
   * - C4
     - scan_mode changes while a clock at the muxes is high, and the plain mux passes a runt pulse to a tree.
     - serious
     - The protocol changes scan_mode only with every clock at the muxes low (:doc:`integration`, Scan test).
     - the protocol alone; no simulation or timing check covers it

SRAM test bypass
----------------

The rows below were read on release 1.5, which added the SRAM test bypass as an ECO on release 1.4's routed layout,
against the requirements, the release 1.4 plan, the ECO's scripts and the first sign-off of the ECO's layout (run 43).
From release 1.6 on the bypass is part of the wrappers' RTL and is synthesized, placed and routed with the design
(:doc:`plan`, Test).

B1, B2 and B5 came from the ECO stage's tracing and naming of nets in the routed database, and B3 from new cells that
loaded nets sized without them. These four no longer apply, since synthesis connects the bypass and the flow's repair
sizes every net with all of its loads. The fixes of B4 and B10 were a placement rule and held nets of the ECO stage;
the flow's placement holds such nets from release 1.7 on, so those rows give the fix of each release. B6 to B9 still
apply. Where a row that still applies was covered by a ``bypass-*`` target of release 1.5, it now names the flow's
own check.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Context bank 1's bypass muxes select the bypass in func. The ECO took bank 1's scan_mode from the input of
       ``u_engine/u_bank1/_010_``, which the layout's repair had chained behind bank 0's inverter, so that net is the
       complement of scan_mode. Every context read returns a wrong high word.
     - critical
     - The ECO stage finds scan_mode by tracing the select gate's input back to the port, and takes the net nearest
       the gate whose parity to the port is even.
     - sign-off equiv against the patched synthesis (run 43 failed 65 registers); ``make bypass-equiv`` (the two
       routed netlists with scan_mode and scan_en low); gate-level bench in sign-off
   * - B2
     - L5 bank 4's read-data bit 1 takes the complement of the write enable in scan mode, since ``_037_`` is one of five
       inverters that repair placed in front of web0 and its input is the inverted enable.
     - serious
     - The write enable is the first net of odd parity behind the macro's web0 pin, traced through buffers and
       inverters.
     - sign-off equiv with scan_mode free (the 65th register of run 43); ``make bypass-capture-sim``
   * - B3
     - The new cells load the nets of the select, write enable and data inputs with wires of up to 600 um. Run 43
       read 7.3 ns of slew on a context RAM data pin, 559 pins over the slew limit, and a setup miss of 6.26 ns into
       L5 bank 0's clock gate enable from a nor3_1 that drives the write enable.
     - blocking
     - Run 44 took each input whose new loads started over 100 um from its macro pin through a buf_4 beside the pin
       (342 taps). The stage now repairs every net that it touched for slew and capacitance, on placement estimates
       and again on the global routes, with release 1.4's nets held, and reads data and address bits as in B10.
     - sign-off slack and electrical items (runs 44, 46 and 47)
   * - B4
     - The a22o_1 mux lies on the half-cycle read path. A cell moved far from its dout pin adds wire on both sides and
       could take 1.2 ns of the 2.160 ns at ss_100C_1v60.
     - moderate
     - Release 1.5: the cells start outside the macro's 20 um halo beside their pin, so legalizing moves them 3 um at
       the median. Releases 1.6 and 1.7: the flow places and repairs the path like any other (1.090 ns in run 53).
     - sign-off setup at ss_100C_1v60 on the read-data endpoints (run 44 on release 1.5)
   * - B5
     - 842 nets had no parasitics in run 43, because the new cells under the ring wrappers were created with bare
       brackets while release 1.4's names escape them.
     - blocking
     - New cells and nets take the wrapper's path as the database spells it. A tap buffer and its net must differ in
       name too, or the netlist has a cell and a wire of one name.
     - sign-off parasitics item (run 44)
   * - B6
     - scan_mode now reaches 352 read-data D pins. A scan_mode change with a clock running could load a glitch.
     - minor
     - No change. The protocol changes scan_mode only with the clocks stopped (C4), and the first edge after entry
       is a shift, so D is ignored. After exit the reset clears read_taken and the read strobes, and read_word holds
       test data only until the next read, as in release 1.4.
     - the protocol (:doc:`integration`, Scan test)
   * - B7
     - In shift the bypass inputs toggle every cycle, so the cones and the read-data nets toggle too, where they were
       still in release 1.4.
     - minor
     - No change. About 1.7 mW at ss_100C_1v60 on release 1.5, and no bypass output reaches a clock, reset, SCE or
       SCD pin.
     - scan flush through every chain on the routed netlist; sign-off slack in shift
   * - B8
     - An unknown value reaches the bypass in capture.
     - minor
     - No change. Every bypass input comes from scanned flops through logic, and the dout term is blocked by the
       complement of scan_mode in the a22o or by the mux select.
     - capture-sim, which allows no unknown flop
   * - B9
     - A comparison with scan_mode low does not prove the bypass itself, and the RTL bench never raises scan_mode.
     - serious
     - Sign-off equiv compares the netlists with the RTL, which holds the bypass. The wrapper bench has a scan-mode
       section against the table in :doc:`plan`.
     - sign-off equiv; wrapper bench in ``make unit``; ``make unit-test`` (an inverted bypass select and a dropped
       chip select must fail)
   * - B10
     - The ECO's repair put buffers between a data or address net and its macro pin alone, so those buffers reach no
       flop in capture (25 on run 46's layout).
     - minor
     - Placement joins each data, address and write enable bypass input to the net at its macro pin after its last
       repair, through a buffer or inverter beside the pin where needed, and holds those nets; the ECO stage sizes up
       the driver of a held net that slews over the repair bound (:doc:`plan`, SRAM test bypass). The select gates
       are constant under scan_mode in capture and are counted in that class.
     - ``make observability`` on the routed netlist in ``make checks`` (macro front 0 on run 53's layout)

Core reset
----------

Release 1.6 fixes two faults of the host port and the context engine at a core reset (:doc:`interface`, Host port and
Resets of one domain), and its new layout brought one fault of the flow. Each row is a fault or hazard and the test
or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - A host read is pending when core_rst_n is asserted. The host port keeps the request in req_level, so the core
       performs the read once out of reset, and the next access takes its acknowledge and returns the dropped read's
       data, or is acknowledged without its own write being performed.
     - serious
     - req_level falls while core_up is low, and no request starts then. A request that was up before the reset
       starts nothing until host_req falls, and one raised during the reset starts once the core is up.
     - host port bench, core reset swept 0 to 150 ns into reads and writes with the next access raised in the reset,
       in the first cycle after it or held (2,196 cases); ``make unit-test`` (a copy that keeps the request must fail)
   * - K2
     - After a core reset the records of channels that are not visited carry signal type 0. ch_type, the engine's copy
       of each row 9 type, is cleared by the reset, while the context RAM keeps row 9.
     - minor
     - ch_type has no reset.
     - engine bench (stale and uncommitted channels after a core reset, types 1 to 3); ``make unit-test`` (a copy
       whose reset clears the types must fail)
   * - K3
     - A host write of row 9 is cut by a core reset between its grant and the RAM's edge. A ch_type that takes the
       new type at the grant keeps it while the RAM keeps the old row.
     - minor
     - ch_type takes a host write in the cycle that the RAM takes the row, so a cut write leaves both unchanged.
     - engine bench (core reset at 24 points around the grant, ch_type compared with the RAM's row); ``make
       unit-test`` (a copy that takes the type a cycle early must fail)
   * - K4
     - host_clk first samples a request less than a cycle before the core reset. The request may be served once the
       core is up, or dropped.
     - minor
     - No change. The interface counts such a request as raised during the reset, so either outcome is allowed.
     - host port bench, which accepts either (96 of the 2,196 cases served)
   * - K5
     - A request held high through a host reset is taken as a new access when the reset ends.
     - minor
     - No change. The interface states it, and the host lowers host_req before it retries after any reset.
     - host port bench (a request held through a host reset must be acknowledged, and its access is done at most
       twice)
   * - K6
     - Placement's fanout repair grows a tree of 41 buffers and inverters behind the tie that feeds 234 constant bits
       of the multiplier's pipeline. The timer holds tie nets at their values and checks no slew on them. After
       routing two of the tree's nets slew at 0.67 and 0.83 ns, over the 0.6375 ns bound, and the ECO stage's
       constant net check stops the flow.
     - blocking
     - Placement removes every buffer and inverter behind a tie and gives each group of at most 16 loads a tie cell
       of its own, with the value that the tree's inversions gave it.
     - constant net check at the ECO stage of every build (``make constant-nets`` alone)

Notes
-----

- Run r6_r7_gaps checks that the RTL matches the model bit for bit across the gaps. With the loop gains it uses, the model
  itself loses lock on some L5 channels across 10 s gaps, so the run does not yet show that R7's fix holds the track.
  Recommended gains and a tracking check are open.
