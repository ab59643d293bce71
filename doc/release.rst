Releases
========

Release 1.1
-----------

Release 1.1 of ``trk`` is the routed layout of run 21, built by ``make signoff SIGNOFF_ARGS=--record`` from a clean
clone of 5b16e9a on the RTL frozen at 02dc0a2. The sign-off command passed on it with all 29 checks. The block is not
fully signed off against its specification, because two targets that the command does not measure are missed:
scan_clk's insertion delay (3.278 ns against 3.0 ns) and the layout's cell count (64,388 against 52,000). The release
run of the command is run 22.

What changed from 1.0:

- The flow holds each Gray pointer bit to 2.0 ns from its launch clock to its first synchronizer stage, so the worst
  bus spread fell from 0.69 to 0.15 ns.
- The clock trees are built of clkinv_8, clkinv_16 and clkbuf_16 with a non-default rule on their upper levels, all
  four clock muxes are mux2_8, and the core_clk delay ahead of the core mux aims at the result-stream registers, which
  see 3.16 to 3.26 ns. scan_clk gained 0.02 ns.
- The hand-off SDCs are written for the routed layout, one for each mode and corner, with the port budgets' reference
  pins resolved, and need no sign-off installation.
- ``make repair-causes`` traces the repair cells (run 18), ``make cell-count`` holds the layout to 52,000 cells, and
  the attempts at both open targets are recorded (runs 19 and 20).

Deliverables
~~~~~~~~~~~~

``make handoff HANDOFF_RUN="run 21"``, packed at 3b72e09 from run 21's build, checked the files as for 1.0 and, in
addition, read every hand-off SDC in a fresh timer session: the LEF matched the GDS on all 147 pins, the timing models
matched flat timing within 20 ps or 5%, and each SDC gave the same worst setup and hold slack, overall and by port, as
the committed constraints, to 0.0 ps.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256 (first 16 digits)
   * - ``trk.gds``
     - 149,565,682
     - 61fa7dc9c4eea16d
   * - ``trk.lef``
     - 84,143
     - 0b73773b34c4282e
   * - ``trk.v``
     - 13,759,835
     - 1e0ac46e62f8481c
   * - ``trk.def``
     - 126,010,402
     - 23e1e10f5e0165fd
   * - ``trk.odb``
     - 261,990,680
     - 392fa8a11c975c64
   * - ``trk__ss_100C_1v60.lib``
     - 334,389
     - 3b1165204f71c979
   * - ``trk__tt_025C_1v80.lib``
     - 376,527
     - 02aa528584334090
   * - ``trk__ff_n40C_1v95.lib``
     - 383,438
     - 1c3058a39337fe32
   * - ``trk.ss_100C_1v60.spef``
     - 110,047,926
     - fd4963120ab3ae48
   * - ``trk.tt_025C_1v80.spef``
     - 108,345,753
     - f531488270929622
   * - ``trk.ff_n40C_1v95.spef``
     - 106,909,969
     - 13948b5e8f9081f7
   * - ``trk.func.ss_100C_1v60.sdc``, ``trk.func.tt_025C_1v80.sdc``, ``trk.func.ff_n40C_1v95.sdc``
     - 7,165, 7,176 and 7,178
     - 78e521dd60e99203, 12a4176df6ab8af7, 1b327bc66d3db56f
   * - ``trk.shift.ss_100C_1v60.sdc``, ``trk.shift.tt_025C_1v80.sdc``, ``trk.shift.ff_n40C_1v95.sdc``
     - 2,278, 2,329 and 2,303
     - 422db2a3cce7242f, 3d0102cf782e84df, edfc542161c6bcac

Deciding runs
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - 21
     - ``make signoff SIGNOFF_ARGS=--record``, clean clone of 5b16e9a, eight threads
     - SIGNOFF PASS, 29 checks; own checks pass but for scan_clk's insertion delay (3.278 ns) and the cell count
       (64,388)
   * - 22
     - ``signoff run signoff/trk.toml --release`` on run 21's build, at 3b72e09
     - SIGNOFF PASS, 30 checks, the record's figures compared; release flag set in the report

Run 21's main figures: setup +0.582 ns (func, ss_100C_1v60), hold +0.093 ns (shift, ff_n40C_1v95), DRC and LVS
clean, clock slew 120.2 ps at typical, IR drop 0.36%, 114.8 mW on the workload (74.1 mW in the macros), cell area
674,718 um2, die 6,393,117 um2 at the frozen outline (``runs/21_release_1_1_signoff.rst``).

Open items
~~~~~~~~~~

- scan_clk's insertion delay over the four trees in shift mode: 3.278 ns against 3.0 ns, skew 0.546 ns (run 21).
  Tree structures and settings were tried in runs 12 to 15 and 20. It needs a decision above the block: scan_clk held
  to 3.5 ns as core_clk is, or a test clock that enters nearer the core registers.
- Cell count: 64,388 standard cells in the layout against 52,000 (run 21). Repair at ss_100C_1v60 adds about 19,000
  cells on long nets from small drivers and on the engine's deep cones (run 18); no placement or synthesis setting
  tried came within 7,000 cells (run 19).
- Capture mode is neither timed nor simulated, and no test patterns or scan definition file are delivered.
- Tracking quality of the bench's loop gains across 10 s gaps is not shown, and the NavIC L1 code rests on a public
  transcription, not on the ICD's first chips.
- Every figure that passes through an SRAM macro rests on its typical view with the constraints' derates.

Rebuilding
~~~~~~~~~~

Release 1.1 rebuilds from a clean clone of 5b16e9a or any later commit that leaves ``rtl/``, ``constraints/``,
``flow/`` and ``tools/`` as they are there, and release 1.0 from a clean clone of dd92a3b, with the steps below. Each
checkout holds its own flow, so the two builds need separate folders.

.. code-block:: sh

   mkdir -p /var/cache/trk && ln -s /var/cache/trk build
   make signoff SIGNOFF_ARGS=--record THREADS=8
   make handoff HANDOFF_RUN="run N"
   make gray-report timing-summary integration-tables pictures layout-picture REPORT_RUN="run N" INTEGRATION_RUN="run N"
   signoff run signoff/trk.toml --release -D build=build/flow --out build/signoff/release

Release 1.0
-----------

Release 1.0 of ``trk`` is the routed layout of run 16, built by ``make signoff SIGNOFF_ARGS=--record`` from a clean clone
of dd92a3b on the RTL frozen at 02dc0a2. The sign-off command passed on it with all 29 checks. The block is not fully
signed off against its specification, because scan_clk's insertion delay misses its 3.0 ns target. The sign-off
command's release run (run 17) passed as well, because its bars judge the command's own checks, and the scan_clk
target is measured by the project's own clock script, which ``make signoff`` runs and fails on.

Deliverables of 1.0
~~~~~~~~~~~~~~~~~~~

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
   * - ``trk.func.sdc``, ``trk.shift.sdc`` (copies of the committed constraints)
     - 6,563 and 2,256
     - 1b85fe91e1f3b270, 59221d0bb8f998a3

The documents that go with them are :doc:`integration` (pins, clocks for the chip's tree balancing, budgets, power,
scan and the SRAM derates), :doc:`timing_summary` (every path group of both modes at the three corners),
:doc:`gray_report` (the four Gray buses) and :doc:`plan`, with the pictures of the routed layout, the placement by unit
and the clock trees.

Deciding runs of 1.0
~~~~~~~~~~~~~~~~~~~~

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

Open items of 1.0
~~~~~~~~~~~~~~~~~

- scan_clk's insertion delay over the four trees in shift mode: 3.298 ns against 3.0 ns, skew 0.428 ns (run 16). Three
  tree structures were tried (runs 12 to 15). It needs a decision above the block: scan_clk held to 3.5 ns as core_clk
  is, or a test clock that enters nearer the core registers.
- Size: 63,389 standard cells in the layout against the requirements' about 38,000 (46,223 synthesized at TAPS 6).
- Capture mode is neither timed nor simulated, and no test patterns or scan definition file are delivered.
- Tracking quality of the bench's loop gains across 10 s gaps is not shown, and the NavIC L1 code rests on a public
  transcription, not on the ICD's first chips.
- Every figure that passes through an SRAM macro rests on its typical view with the constraints' derates.

Rebuilding 1.0
~~~~~~~~~~~~~~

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
