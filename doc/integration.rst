Integration notes
=================

These notes are for the chip team that places ``trk`` in the SoC. The block is one flat hard macro with its own grid on
met1, met4 and met5, and its signals stay on met1 to met4. Release 1.7 is a single layout whose SRAM wrappers contain
the test bypass, built by the flow's own synthesis, placement and routing. Its sign-off, run 55, which built run 53's
layout again, ended in SIGNOFF PASS with 29 checks in the functional, shift and capture modes, and the block draws 74.35
mW on the workload at ss_100C_1v60. The layout still misses its cell count target (see the open items below). The
generated tables name the run that they were written from.

.. include:: integration_tables.rst
   :end-before: .. begin pins

Placement and pins
------------------

- The lane pins (l1_*, l5_*, their clocks and resets) are on the west edge and face the pad ring. Keep the forwarded
  clocks and their data on matched routes from the pads, because the input budgets count from the clock pin of the block.
  Release 1.2 gathered them at 633 to 655 um from the die's bottom edge, beside the lane fence that holds the lanes'
  registers (573 to 1,005 um in release 1.1).
- The result stream and the register port (res_*, host_*, host_clk, host_rst_n) are on the east edge, toward the
  navigation processor and the always-on host, at 668 to 854 um from the die's bottom edge (627 to 820 um in release
  1.1).
- core_clk, core_rst_n and the test pins (scan_clk, scan_mode, scan_en, scan_in, scan_out) are in the middle of the
  south edge, in the gate between L1 bank 0 and L5 bank 4. core_clk and scan_clk moved by 0.11 mm at most from release
  1.1 and the other pins by 0.18 mm at most, but they now open straight onto the logic, where release 1.1 reached it
  through a 60 um channel past the south row of macros.
- Signal pins are on met3 on the west and east edges and on met2 on the south edge. The north edge has none.
- Every layer is blocked over the whole block in the LEF, so the SoC routes around it and not across it.

.. include:: integration_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins

Power
-----

The grid has met1 rails, met4 straps and met5 straps, with met5 straps across every macro joined to its met4 supply
pins. Supply enters only at the two ends of each met5 strap, on the west and east edges, and the SoC grid must continue
every strap there. The supply pins in the table above are those strap ends. They are the feed points that the sign-off
configuration lists under ``[power]`` (``make feeds`` writes them from the power grid stage), and the table generator
fails if the two disagree.

The static IR-drop figure rests on these assumptions:

- The analysis is static, at ss_100C_1v60, with the activity of the testbench's workload run (``+test=workload``). That
  run is simulated without cell delays, so glitch power is left out.
- Each feed point is an ideal source at the corner's supply (1.60 V). The drop of the SoC grid up to the strap ends is
  not in the figure.
- Each SRAM macro draws what its typical view gives plus 4 mW (``power.macro_mw`` in the limits). Power and IR drop are
  therefore estimates.
- The specification gives 3% per rail, and because the project has one level the block takes all of it. In the chip
  the drop of the SoC grid adds to the block's own, so the chip's share-out must hold the sum. Run 16 used 0.36% on
  vccd1 (5.8 mV).

.. include:: integration_tables.rst
   :start-after: .. begin power
   :end-before: .. end power

The power groups add up to the total. Internal, switching and leakage power are the timer's own figures, and they leave
out the macro allowance, which the SRAM group includes.

Clocks
------

- core_clk is shared with the navigation processor, whose tree is 3.5 ns. The block's tree is built so that the
  result-stream registers see core_clk 3.0 to 3.5 ns after the pin, which the own clock check holds
  (3.253 to 3.281 ns in run 53).
- The four functional clocks are asynchronous to each other and to the block's crossings, which are bounded by
  set_max_delay in the constraints. Do not add clock groups at the SoC level that remove those bounds.
- In shift mode scan_clk replaces all four functional clocks at their roots, so it reaches every flop and latch of the
  block through the four trees.
- The SRAM clock pins are gated inside the block. Each clocked pin (port 0 of the seven rings, both ports of the two
  context RAMs) has an integrated clock gate (sky130_fd_sc_hd__sdlclkp) beside the core tree's root, enabled only in the
  cycles of an access, and the rings' port 1 clock pins are tied low. The gates' test enables are tied low and
  scan_mode deselects every macro, so in both scan modes no SRAM pin sees a clock. No register of the block sits
  behind a clock gate, so every flop takes every edge of its clock.

The table below is what the chip's tree balancing needs. It gives the latest arrival of the rising clock edge at every
register, latch and clocked SRAM pin, counted from the clock pin of the block, with the constraints' 5% late derate.
SRAM pins that see no clock in a mode are counted apart as unclocked: the rings' port 1 pins, tied low, and in shift
mode every SRAM pin.
core_clk, l1_clk, l5_clk and host_clk are taken in func mode and scan_clk in shift mode. The limits are the
specification's, and the own check that applies them fails the row marked FAIL.

.. include:: integration_tables.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

The port budgets count from the sign-off's mean arrival at the registers (next section), which is taken midway between
the early and late arrivals and so lies about 5% below the mean in this table. The navigation processor's registers
should see core_clk at that mean arrival, or the difference comes out of the result stream's 4.9 ns. The same holds for
the host's registers and host_clk against the register port's 10.4 ns. The lane budgets count from the block's own
clock pins, so the lane clocks need no balancing outside the block. The test controller's scan_clk should be balanced
to scan_clk's arrival in shift mode.

Interface budgets
-----------------

The port budgets are those of :doc:`interface`, set in the constraints of each mode and held by the limits of the
sign-off configuration. A budget is the part of the cycle that the SoC side may use, counted from a reference edge.
For the lanes the reference is the rising clock edge at the block's own clock pin, so the SoC must keep the relation
between each forwarded clock and its data from the pads to the block. Every other port counts from the mean arrival of
its clock at the block's registers (the ``at_mean_arrival`` reference of the constraints), and the registers on the SoC
side should be clocked at that same time.

.. list-table:: Port budgets (ns)
   :header-rows: 1
   :widths: 16 30 18 18 18

   * - Interface
     - Ports
     - Reference
     - Input delay, min / max
     - Output delay, min / max
   * - L1 lane
     - l1_data, l1_epoch
     - l1_clk at the pin
     - 8.0 / 33.0
     -
   * - L5 lane
     - l5_data, l5_epoch
     - l5_clk at the pin
     - 3.0 / 12.0
     -
   * - Result stream
     - res_ready in, res_valid, res_last and res_data out
     - core_clk, mean arrival
     - 0.0 / 4.9
     - 0.0 / 4.9
   * - Register port
     - host_req, host_we, host_addr and host_wdata in, host_ack and host_rdata out
     - host_clk, mean arrival
     - 0.0 / 10.4
     - 0.0 / 10.4
   * - Scan ports, func mode
     - scan_in, scan_out
     - core_clk, mean arrival
     - 0.0 / 4.8876
     - 0.0 / 4.8876
   * - Resets
     - core_rst_n, l1_rst_n, l5_rst_n, host_rst_n
     - none
     - at most 10.0 to the synchronizer, hold not timed
     -
   * - Every port, shift mode
     - all inputs and outputs but the clocks, scan_mode and scan_en
     - scan_clk, mean arrival
     - 0.0 / 16.0
     - 0.0 / 16.0

A maximum input delay is the latest time that the data may settle after the reference edge, and a minimum is the
earliest time that it may change. An output holds until the reference edge plus its minimum, and it is valid from its
maximum before the next reference edge. The scan ports and the shift mode get 40% of their clock's period. The
resets are asynchronous, so they are bounded by set_max_delay and have no hold check. Drivers and loads are as
:doc:`interface` gives them.

The references, at each corner:

.. include:: integration_tables.rst
   :start-after: .. begin arrivals
   :end-before: .. end arrivals

What the block uses of each budget shows in its slack. A positive setup slack at a port is the time by which the SoC
side may exceed the maximum delay before a path fails, and a positive hold slack is the time by which it may undercut
the minimum. The figures are the sign-off's, except those marked own: sign-off keeps one worst path for each
endpoint, and where the worst path from an input ends at a register whose worst path starts elsewhere, the figure is
the project's own timer session's, on the same parasitics.

.. include:: integration_tables.rst
   :start-after: .. begin interfaces
   :end-before: .. end interfaces

The sign-off keeps the worst path of each endpoint. An output's endpoint is its port, so its figure is exact. An input's
figure is the worst endpoint whose worst path starts at one of its ports, and the generator fails if our own timer,
searching from the ports, finds a path more than 10 ps worse.

In run 21 one budget is close. res_ready has 0.708 ns of setup slack at ss_100C_1v60, within 0.13 ns of the worst
path of the whole block, because it enables every output register of the result stream. Any delay of res_ready past
4.9 ns comes straight off the block's margin. The register port's inputs keep 0.236 ns of hold slack at
ff_n40C_1v95 with the host's minimum delay of 0 ns.

The lanes use little of their budgets, and in shift mode every port has at least 15 ns of setup slack.

Resets
------

Each domain has its own reset pin, asserted asynchronously and released synchronously inside the block. Hold any reset at
least 250 ns. A reset of one domain alone leaves the others running, as :doc:`interface` specifies. The SoC may reset a
lane while its front end restarts without touching the core.

A host access that is pending when the core reset is asserted is dropped without an acknowledge. The host's driver
must lower host_req and start the access again, because a request held through a core reset starts nothing
(:doc:`interface`, Host port).

Scan test
---------

Every flop of the block is a mux-scan flop. The flops are stitched by placement into eight chains from scan_in[n] to
scan_out[n], each domain along a serpentine from west to east, and the order of domains is core, L1, core, L5, core,
host and core. A chain crosses from one tree to another only through a lockup latch (sky130_fd_sc_hd__dlxtn_1) on the
launching flop's clock. The latch is transparent while that clock is low, so the bit moves on at the falling edge and
the next tree gets half a cycle of hold margin. No chain ends on a synchronizer's first stage. In run 21 the chains
held 1,074 or 1,075 flops each, 8,597 in all, with six lockup latches.

A test session runs in the steps below. Every pin not named keeps the value of the step before. The four functional
clock pins (core_clk, l1_clk, l5_clk, host_clk) are held low from the first step to the last.

.. list-table:: Scan test protocol
   :header-rows: 1
   :widths: 12 9 8 22 14 35

   * - Step
     - scan_mode
     - scan_en
     - scan_clk
     - Reset pins
     - State
   * - Enter test
     - 0 to 1
     - 1
     - held low
     - high
     - Every clock at the muxes is low while scan_mode rises, because the muxes are not glitch-free. scan_mode then
       holds each reset synchronizer's output inactive and deselects the SRAMs, whose clock gates stay shut. The
       SRAMs keep their contents, and their read ports hold the last word read (unknown after power-up).
   * - Load
     - 1
     - 1
     - one pulse for each flop of the longest chain
     - high
     - Each chain shifts from scan_in to scan_out on the rising edge. The lockup latches add no cycle.
   * - Capture
     - 1
     - 1 to 0 to 1
     - one pulse
     - high
     - scan_en falls with scan_clk low and at least one period (40 ns) before the capture edge, so that its tree has
       settled, and rises again at least one period after it. The functional inputs are applied before the edge and
       the outputs are strobed before it. Every flop takes its functional D input. The SRAMs are not clocked.
   * - Unload
     - 1
     - 1
     - as load
     - high
     - As load. The next pattern's load overlaps the unload.
   * - Leave test
     - 1 to 0
     - 1 to 0
     - held low
     - high, then low
     - scan_mode falls with every clock at the muxes low. The flops hold test data, so every domain must then be
       reset with its clock running (at least 250 ns) before the block is used. The SRAM contents are those from before
       the session, since no macro is clocked in test.

The constraints have three modes:

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 10 10 68

   * - Mode
     - scan_mode
     - scan_en
     - Clock and ports
   * - ``func``
     - 0
     - 0
     - the four functional clocks, with the budgets above
   * - ``shift``
     - 1
     - 1
     - scan_clk at 25 MHz at every root, every port at 40% of the period
   * - ``capture``
     - 1
     - 0
     - as shift

Capture puts all four trees on scan_clk, so it times as single-clock paths what func leaves to the synchronizers and
bounds: the Gray pointers into their first synchronizer stages, the FIFO words into the core, and the host request,
acknowledge and held data. It also times the lane and host inputs into their first flops with a minimum input delay
of zero. It leaves untimed the SRAM pins, since no clock reaches a deselected macro, and the reset nets behind each
synchronizer, which scan_mode holds inactive. The kit's scan flops check D and SCD whatever SCE holds, so the timer
checks the same pins in shift and capture, and the two modes' slack is the same.

The SRAM read ports hold their last word in test, so each wrapper bypasses its macro in scan mode. Its read data is
then its write data with its selects and address added in (:doc:`plan`, SRAM test bypass), so every flop takes a known
value in capture and no pattern needs a mask. The pattern generator must model the bypass as that combinational
function of the wrapper's inputs. Release 1.4 has no bypass, and a pattern on it must mask the 352 flops that load
SRAM read data (:doc:`plan`, SRAM observability). The chains of release 1.7 are stitched on its own placement, so
patterns must be built from its own ``trk.scandef``.

The hand-off gives the chains in ``trk.scandef``, a DEF 5.8 file that holds only a SCANCHAINS section. It is written
from the placement in which the chains were stitched, with every instance named as in the COMPONENTS of the routed
DEF. Each chain (chain0 to chain7) starts at pin scan_in[n] and stops at scan_out[n], and its ORDERED list begins with
the element nearest scan_in. A flop is listed as ``( IN SCD ) ( OUT Q )`` and a lockup latch as ``( IN D ) ( OUT Q )``.
Buffers and inverters that repair put on the links are not listed. Comment lines ahead of each chain give its
figures, with positions counted over the chain's flops from 0 at scan_in:

.. list-table:: Scan definition comments
   :header-rows: 1

   * - Line
     - Meaning
   * - ``# chainN length L``
     - the chain holds L flops
   * - ``# chainN segment DOMAIN FIRST COUNT``
     - COUNT flops from position FIRST are clocked from DOMAIN (core_clk, l1_clk, l5_clk or host_clk), named by the
       functional clock mux at the root of their tree, in chain order
   * - ``# chainN lockup NAME POSITION``
     - lockup latch NAME sits ahead of the flop at POSITION, the first flop of the next segment
   * - ``# chainN inverted NAME``
     - the link into NAME, or into scan_out[n], passes an odd number of inverters

``make scan-def-check`` traces every chain back from scan_out[n] in the routed netlist and compares it with the file,
and the hand-off repeats this on its own netlist.

A flush of every chain and a capture cycle are simulated on the routed netlist (``make checks``), and the capture
leaves no flop unknown. No test patterns have been generated for the block.

SRAM timing
-----------

The nine macros (seven sky130_sram_2kbyte_1rw1r_32x512_8 and two sky130_sram_1kbyte_1rw1r_32x256_8) have a typical
view only. The constraints of both modes therefore derate the macros' delays by the role of the corner:

.. list-table::
   :header-rows: 1

   * - Role
     - Corner
     - Late derate
     - Early derate
   * - slow
     - ss_100C_1v60
     - 2.0
     - 0.9
   * - typical
     - tt_025C_1v80
     - 1.1
     - 0.9
   * - fast
     - ff_n40C_1v95
     - 1.1
     - 0.64

The 2.0 and 0.64 are the ratios by which the cells' own delays grow from tt to ss and shrink from tt to ff (:doc:`plan`,
Memories). The 1.1 and 0.9 are the 10% that sign-off asks of a view that has no corner of its own. The derates scale the
macros' delay arcs, clock to read data among them. The setup and hold values at the macro pins (0.103 ns and -0.056 ns
in the typical view, on address, data, mask and selects) are used unscaled at every corner.

These margins rest on the derates:

- Read data leaves a macro after the falling edge and is captured on the next rising edge by flops beside the macro,
  so the read arc and its wire must fit in half a period. The table gives the slack of the worst read path and the
  derate at which it would reach zero. In run 21 the slow corner's read arc could be 5.8 times its typical value
  before the worst read path failed.
- Setup and hold into the macros rest on the typical check values. In run 21 hold into the macros had 0.211 ns of
  slack at ff_n40C_1v95.
- The macros' share of power and IR drop rests on their typical view and the 4 mW allowance (see Power).
- The macros' 0.04 ns slew limit on address and mask pins, which no cell of the kit meets, is replaced by the 0.75 ns
  of the constraints, as the sign-off configuration records with its reason. The worst address slew was 0.70 ns at
  ss_100C_1v60 in run 14, and the electrical checks of runs 16 and 21 held every such pin within 0.75 ns.

.. include:: integration_tables.rst
   :start-after: .. begin sram
   :end-before: .. end sram

Every figure that passes through a macro, in these notes and in the hand-off timing models, is an estimate.

Open items
----------

- The layout holds 59,546 standard cells against release 1.1's target of 52,000 and the requirements' about 38,000
  (run 53). The die is fixed at the frozen outline.
- No register is clock gated, so every flop takes every edge of its clock (:doc:`plan`, Power).
- No test patterns are delivered, and the capture simulation runs at zero delay. The SRAM test bypass observes the
  logic in front of the macros, not the macros' arrays.
- The loop gains that the testbench uses lose lock on some L5 channels across 10 s gaps in the model itself, so
  tracking quality across gaps is not yet shown.
- The NavIC L1 generator's feedback and initial conditions are checked against published balance properties and an
  independent transcription, not against first chips from the ICD.

Views
-----

The Makefile builds the hand-off views from the routed database: GDS, LEF, Liberty for each corner, the netlist, SPEF and
the SDC of each mode and corner. The Liberty views are written one corner per session. Figures that rest on the SRAM
macros' timing come from their typical view with the derates of :doc:`plan` and are estimates. The views are written
from the layout with its SRAM clock gates in place, so every arc into or out of a macro carries its gate and line. The
hand-off SDCs need nothing for the gates: the timer propagates core_clk through them, and in shift mode scan_mode
holds them shut.

Hand-off files
--------------

``make handoff HANDOFF_RUN="run N"`` copies the files below from the routed database and the sign-off run into
``build/flow/handoff`` and writes ``manifest.csv`` beside them. It fails when any file is missing or empty, and then
runs the three checks below, whose reports go to ``checks/``. It builds no layout, so ``make signoff`` comes first, but
it writes the timing models again from the sign-off run's parasitics, one corner to a session, because the flow's
own extraction reads about 3% lighter on the clock trees and its models then missed the check below by up to 50 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Use
   * - ``trk.odb``, ``trk.def``
     - Routed database, for ECOs and for the top-level router
   * - ``trk.gds``
     - Layout for the chip's GDS merge, pins on datatypes 16 and 20 with labels on datatype 5
   * - ``trk.lef``
     - Abstract for top-level placement and routing, with every layer blocked over the whole block
   * - ``trk__ss_100C_1v60.lib``, ``trk__tt_025C_1v80.lib``, ``trk__ff_n40C_1v95.lib``
     - Timing model of the functional mode at each corner, from the sign-off parasitics
   * - ``trk.v``
     - Routed netlist without fill cells, for LVS, equivalence and gate-level simulation
   * - ``trk.ss_100C_1v60.spef``, ``trk.tt_025C_1v80.spef``, ``trk.ff_n40C_1v95.spef``
     - Sign-off parasitics, for flat timing of the top with the netlist
   * - ``trk.func.ss_100C_1v60.sdc``, ``trk.func.tt_025C_1v80.sdc``, ``trk.func.ff_n40C_1v95.sdc`` and the same
       three ``trk.shift.*.sdc``
     - Constraints of each mode for timing the routed layout at one corner, with every clock propagated
   * - ``manifest.csv``
     - Size, SHA-256, run and commit of each file, with a note when the tree had uncommitted changes

The committed constraints, ``constraints/func.sdc`` and ``constraints/shift.sdc``, serve the flow and sign-off. They
source the sign-off command's ``sdc.tcl``, whose ``at_mean_arrival`` picks the reference register of each port budget
once the clock tree is built, and they take the SRAM derates from the role of the corner. A chip team can't read them
without the sign-off installation, so the hand-off carries SDCs written from them by ``scripts/handoff_sdc.tcl``. It
reads the routed database with the sign-off parasitics, one corner to a timer session as sign-off does, and writes the
reference pin that was chosen into every port budget and the corner's derates in place of the switch. The first lines
of each file name the run and the corner.

The reference register differs between the corners, because each corner's mean arrival lies nearest another register.
In run 21 core_clk, host_clk and scan_clk each got a different register at each of the three corners, so each file
must be used at its own corner only. Sign-off's own sessions chose other registers at some corners, less than 1 ps
apart in arrival, and with its choices no port slack moved by more than 0.8 ps (run 16).

We check three things before the files leave:

- LEF against GDS. The macro's SIZE must equal the top cell's boundary (the die area on layer 235/4) within one
  database unit (1 nm), no drawn shape may lie outside that boundary, and every LEF pin rectangle must match a pin
  shape on its metal's datatype 16 within 1 nm, carrying a label of the pin's name on datatype 5. GDS pin shapes and
  labels that no LEF pin accounts for fail too.
- Liberty against flat timing, at ss_100C_1v60 and ff_n40C_1v95. Every port of the lane, result stream, register port
  and scan groups is timed twice under the committed functional SDC without its drivers: once flat on the routed
  database with the sign-off SPEF, and once with the model as the only cell of a wrapper. Ports count from the ideal
  clock edge at the pin with no uncertainty, every input has a slew of 0.05 ns and then 0.3 ns, and outputs carry the
  SDC's loads. The setup and hold values of each input and the early and late clock-to-output delays of each output must
  agree within 20 ps or 5% of the flat figure, whichever is larger. The 5% is the derate that sign-off already puts on
  every cell and net, and the 20 ps floor, under the 50 ps hold uncertainty, keeps values near zero from failing on
  table interpolation alone. The reset pins, the clock pins' own arcs (pulse width, period, clock tree paths) and the
  shift mode are not compared.
- Hand-off SDCs against the committed constraints, for each mode and corner. One timer session reads the hand-off
  database, the corner's Liberty and SPEF and the hand-off SDC, and stops if anything sources the sign-off
  installation. A second session reads the committed SDC as sign-off does. An error, or a constraint that matches
  nothing, fails the check. The worst setup and hold slack of the block, and from or to each data port, must agree
  within 5 ps. In runs 16 and 21 no figure differed by as much as 0.1 ps (284 figures in func and 290 in
  shift at each corner).
