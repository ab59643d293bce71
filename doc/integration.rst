Integration notes
=================

These notes are for the chip team that places ``trk`` in the SoC. The block is one flat hard macro with its own grid on
met1, met4 and met5; its signals stay on met1 to met4.

Placement and pins
------------------

- The lane pins (l1_*, l5_*, their clocks and resets) are on the west edge and face the pad ring. Keep the forwarded
  clocks and their data on matched routes from the pads, because the input budgets count from the clock pin of the block.
- The result stream and the register port (res_*, host_*, host_clk, host_rst_n) are on the east edge, toward the
  navigation processor and the always-on host.
- core_clk and scan_clk enter in the middle of the south edge.
- The met5 straps end on the west and east edges, where the SoC grid must continue them. The static drop budget of 3%
  per rail is all spent inside the block, at 4 mW per SRAM macro.

Clocks
------

- core_clk is shared with the navigation processor, whose tree is 3.5 ns. The block's tree is built so that the
  result-stream registers see core_clk 3.0 to 3.5 ns after the pin; the measured figure is in the README.
- The four functional clocks are asynchronous to each other and to the block's crossings, which are bounded by
  set_max_delay in the constraints. Do not add clock groups at the SoC level that remove those bounds.
- In shift mode scan_clk replaces all four functional clocks at their roots.

Resets
------

Each domain has its own reset pin, asserted asynchronously and released synchronously inside the block. Hold any reset at
least 250 ns. A reset of one domain alone leaves the others running, as :doc:`interface` specifies; the SoC may reset a
lane while its front end restarts without touching the core.

Test
----

Scan uses eight chains on scan_in[7:0] and scan_out[7:0] at 25 MHz. Hold scan_mode and scan_en high for the whole of
shift and the four reset pins inactive. The SRAMs are deselected while scan_mode is high.

Views
-----

The Makefile builds the hand-off views from the routed database: GDS, LEF, Liberty for each corner, the netlist, SPEF and
the SDC of both modes. The Liberty views are written one corner per session. Figures that rest on the SRAM macros' timing
come from their typical view with the derates of :doc:`plan` and are estimates.

Hand-off files
--------------

``make handoff HANDOFF_RUN="run N"`` copies the files below from the routed database and the sign-off run into
``build/flow/handoff`` and writes ``manifest.csv`` beside them. It fails when any file is missing or empty, and then
runs the two checks below, whose reports go to ``checks/``. It builds nothing itself, so ``make signoff`` comes first.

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
     - Timing model of the functional mode at each corner
   * - ``trk.v``
     - Routed netlist without fill cells, for LVS, equivalence and gate-level simulation
   * - ``trk.ss_100C_1v60.spef``, ``trk.tt_025C_1v80.spef``, ``trk.ff_n40C_1v95.spef``
     - Sign-off parasitics, for flat timing of the top with the netlist
   * - ``trk.func.sdc``, ``trk.shift.sdc``
     - Constraints of the two modes. They source the sign-off command's ``sdc.tcl`` for the port budgets.
   * - ``manifest.csv``
     - Size, SHA-256, run and commit of each file, with a note when the tree had uncommitted changes

We check two things before the files leave:

- LEF against GDS. The macro's SIZE must equal the top cell's boundary (the die area on layer 235/4) within one
  database unit (1 nm), no drawn shape may lie outside that boundary, and every LEF pin rectangle must match a pin
  shape on its metal's datatype 16 within 1 nm, carrying a label of the pin's name on datatype 5. GDS pin shapes and
  labels that no LEF pin accounts for fail too.
- Liberty against flat timing, at ss_100C_1v60 and ff_n40C_1v95. Every port of the lane, result stream, register port
  and scan groups is timed twice under the functional SDC without its drivers: once flat on the routed database with
  the sign-off SPEF, and once with the model as the only cell of a wrapper. Ports count from the ideal clock edge at
  the pin with no uncertainty, every input has a slew of 0.05 ns and then 0.3 ns, and outputs carry the SDC's loads.
  The setup and hold values of each input and the early and late clock-to-output delays of each output must agree
  within 20 ps or 5% of the flat figure, whichever is larger. The 5% is the derate that sign-off already puts on
  every cell and net, and the 20 ps floor, under the 50 ps hold uncertainty, keeps values near zero from failing on
  table interpolation alone.

The reset pins, the clock pins' own arcs (pulse width, period, clock tree paths) and the shift mode are not compared.
