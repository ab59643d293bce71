Release 1.0
===========

Release 1.0 of ``trk`` is the routed layout of run 16, built by ``make signoff SIGNOFF_ARGS=--record`` from a clean clone
of dd92a3b on the RTL frozen at 02dc0a2. The sign-off command passed on it with all 29 checks. The block is not fully
signed off against its specification, because scan_clk's insertion delay misses its 3.0 ns target. The sign-off
command's release run (run 17) passed as well, because its bars judge the command's own checks, and the scan_clk
target is measured by the project's own clock script, which ``make signoff`` runs and fails on.

Deliverables
------------

``make handoff HANDOFF_RUN="run 16"`` packs these files into ``build/flow/handoff`` with ``manifest.csv`` and checks
them. The LEF matched the GDS in its outline and all 147 pins, and the timing models, written from the sign-off
parasitics, matched flat timing of the routed netlist within 20 ps or 5% on every one of the 1,072 port figures a
corner at ss_100C_1v60 and ff_n40C_1v95.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256 (first 16 digits)
   * - ``trk.gds``
     - 150,047,618
     - cd4c0c1f5d713aca
   * - ``trk.lef``
     - 80,374
     - 35455ac2c84b555c
   * - ``trk.v``
     - 13,667,737
     - 109a5bcbbefd4280
   * - ``trk.def``
     - 125,880,475
     - 7b9e84e1079ab528
   * - ``trk.odb``
     - 260,641,544
     - 93eee4c5e8fed00d
   * - ``trk__ss_100C_1v60.lib``
     - 336,732
     - 2a5d49a7539dfeb6
   * - ``trk__tt_025C_1v80.lib``
     - 376,085
     - 8f0c899ba4a23603
   * - ``trk__ff_n40C_1v95.lib``
     - 386,117
     - a814b145c88bf6a9
   * - ``trk.ss_100C_1v60.spef``
     - 108,250,908
     - 419296b0d674fcb5
   * - ``trk.tt_025C_1v80.spef``
     - 106,527,664
     - 321087094fe01a62
   * - ``trk.ff_n40C_1v95.spef``
     - 105,100,928
     - 149f7be9b54e1c1d
   * - ``trk.func.sdc``, ``trk.shift.sdc``
     - 6,563 and 2,256
     - 1b85fe91e1f3b270, 59221d0bb8f998a3

The documents that go with them are :doc:`integration` (pins, clocks for the chip's tree balancing, budgets, power,
scan and the SRAM derates), :doc:`timing_summary` (every path group of both modes at the three corners),
:doc:`gray_report` (the four Gray buses) and :doc:`plan`, with the pictures of the routed layout, the placement by unit
and the clock trees.

Deciding runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - 16
     - ``make signoff SIGNOFF_ARGS=--record``, clean clone of dd92a3b, eight threads
     - SIGNOFF PASS, 29 checks; own checks pass but for scan_clk's insertion delay (3.298 ns against 3.0 ns)
   * - 17
     - ``signoff run signoff/trk.toml --release`` on run 16's build, at 78810ad
     - SIGNOFF PASS, 30 checks, the record's figures compared; release flag set in the report

Run 16's main figures: setup +0.699 ns (func, ss_100C_1v60), hold +0.114 ns (func, ff_n40C_1v95), DRC and LVS clean,
clock slew 111.3 ps at typical, IR drop 0.36%, 115.1 mW on the workload, 2 ms rotation in 18,788 cycles and 0.25 ms
in 2,668, die 6,393,117 um2 at the frozen outline (``runs/16_release_signoff.rst``).

Open items
----------

- scan_clk's insertion delay over the four trees in shift mode: 3.298 ns against 3.0 ns, skew 0.428 ns (run 16). Three
  tree structures were tried (runs 12 to 15). It needs a decision above the block: scan_clk held to 3.5 ns as core_clk
  is, or a test clock that enters nearer the core registers.
- Size: 63,389 standard cells in the layout against the requirements' about 38,000 (46,223 synthesized at TAPS 6).
- Capture mode is neither timed nor simulated, and no test patterns or scan definition file are delivered.
- Tracking quality of the bench's loop gains across 10 s gaps is not shown, and the NavIC L1 code rests on a public
  transcription, not on the ICD's first chips.
- Every figure that passes through an SRAM macro rests on its typical view with the constraints' derates.

Rebuilding
----------

From a clean clone, with the machine's tools and the sky130 kit in ``$PDK_ROOT``:

.. code-block:: sh

   mkdir -p /var/cache/trk && ln -s /var/cache/trk build
   make signoff SIGNOFF_ARGS=--record THREADS=8
   make handoff HANDOFF_RUN="run N"
   make gray-report timing-summary integration-tables pictures layout-picture REPORT_RUN="run N" INTEGRATION_RUN="run N"
   signoff run signoff/trk.toml --release -D build=build/flow --out build/signoff/release

Results repeat exactly only at the same thread count; the release was built at eight. ``make signoff`` takes about 75
minutes on 15 cores, most of it in the sign-off command's DRC and LVS, and ends with the own checks, which fail on the
open scan_clk item.
