Releases
========

Release 1.7
-----------

Release 1.7 of ``trk`` is a new layout of release 1.6's RTL, built by ``make signoff SIGNOFF_ARGS=--record
THREADS=7`` from a clean clone of 0aac2bf (run 53). It brings back the two figures in which release 1.6's layout fell
below release 1.5's: no cell in front of the macro pins that reaches no flop in capture, and at most release 1.5's
59,898 standard cells plus the 32 that the core reset fixes add in synthesis. It is signed off by the same make from a
clean clone of 4ee75ae (run 55), whose limits plan the requirements' 38,000 cells, so sign-off's size check holds the
synthesized netlist to 57,000 cells; it counted 46,461, buffers and ties aside. Run 55 built run 53's layout again,
byte for byte but the GDS's dates, and ended in SIGNOFF PASS with 29 checks and the lock compared, and every own check
passed but the cell count against release 1.1's 52,000. The release run on run 55's build, run 56, from a clone inside
the project's folder, ended in SIGNOFF PASS with 30 checks, the lock and the record compared and the release flag
set.

What changed from 1.6, and why:

- Placement records the SRAM test bypass's inputs of every data, address and web0 pin before global placement,
  holds their cells through its repairs, and after its last repair joins each pin's inputs to the net at the pin,
  through a buf_4 beside the pin where that net would slew over 0.45 ns, and through an inv_1 for the write enable.
  The nets at the macro pins are then held. Release 1.6's repair had left 465 buffers and inverters on branches that
  reach a macro pin alone (:doc:`plan`, SRAM test bypass).
- Global placement keeps none of its own buffering, and placement's setup repair spends slack beyond its target on
  area, so the layout holds 59,546 standard cells (61,232 in release 1.6). ``make cell-count-bound`` holds it to
  59,930.
- The ECO stage sizes up the driver of any held macro pin net over the repair bound, keeps 10% of each capacitance
  limit in hand, repairs the test control trees to a 25% slew margin, and runs a second round on its new routes. Run
  52, the sign-off of the layout before these changes, failed on a buffer that the stage had inserted and routed to
  0.90 ns, and on a dout pin 4.6% over its capacitance limit.
- The interface's note on a partly written-back context covers a lane reset as well as a core reset.

Before and after (``runs/53_release_1_7_signoff.rst`` has the full table):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (run 50)
     - Release 1.7 (run 53)
   * - Cells in front of the macro pins that reach no flop in capture
     - 465
     - none
   * - Standard cells in the layout, taps and fill aside
     - 61,232
     - 59,546
   * - Read path out of the macros, setup at ss_100C_1v60 (ns)
     - 1.207
     - 1.090
   * - Setup, hold (ns)
     - +0.761, +0.107
     - +0.521, +0.138
   * - Power on the workload, ss (mW)
     - 74.24
     - 74.35
   * - core_clk, func, ss (ns)
     - 2.947 to 3.406, skew 0.458
     - 2.943 to 3.317, skew 0.374
   * - Result-stream registers (ns)
     - 3.188 to 3.211
     - 3.253 to 3.281
   * - scan_clk over four trees, shift and capture, ss (ns)
     - 2.456 to 2.867, skew 0.411
     - 2.633 to 2.861, skew 0.228

Deliverables
~~~~~~~~~~~~

``make handoff HANDOFF_RUN="run 55"``, packed from run 55's build in its clean clone, checked the files: the LEF matched
the GDS on all 147 pins (343 shapes), the timing models matched flat timing within 20 ps or 5%, each of the nine
hand-off SDCs (three modes, three corners) gave the same worst setup and hold slack, overall and by port, as the
committed constraints, to 0.0 ps, and ``trk.scandef`` matched the hand-off netlist on all eight chains. Against run 53's
hand-off, the GDS differs only in its dates, each SDC only in the run named in its first line and each SPEF only in its
date line; the other files are the same byte for byte. ``make hold-correlation`` ran on run 53's build: at ff_n40C_1v95
sign-off read the worst hold endpoints at most 11.6 ps (func) and 16.5 ps (shift and capture) below the flow's
extraction, and at most 26 ps below the repair's view, within the flow's 0.1 ns hold margin.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256 (first 16 digits)
   * - ``trk.gds``
     - 151,422,132
     - 21dd68354ba28df5
   * - ``trk.lef``
     - 81,122
     - 219fe3f73ee05028
   * - ``trk.v``
     - 13,694,483
     - 306855aa5106dd43
   * - ``trk.def``
     - 124,954,949
     - 57405f6de2f05a38
   * - ``trk.odb``
     - 255,058,731
     - 88d8454d0cbd71bc
   * - ``trk.scandef``
     - 535,120
     - bc2be8efe6a01f55
   * - ``trk__ss_100C_1v60.lib``
     - 328,683
     - 911e1e117a9767c9
   * - ``trk__tt_025C_1v80.lib``
     - 364,862
     - 3d59847d84018f40
   * - ``trk__ff_n40C_1v95.lib``
     - 378,161
     - 084a01ec71845da7
   * - ``trk.ss_100C_1v60.spef``
     - 111,657,929
     - 31c278b0929e452d
   * - ``trk.tt_025C_1v80.spef``
     - 110,111,543
     - 97c4902d30f7235a
   * - ``trk.ff_n40C_1v95.spef``
     - 108,906,287
     - a8ca505946158e7c
   * - ``trk.func.ss_100C_1v60.sdc``, ``trk.func.tt_025C_1v80.sdc``, ``trk.func.ff_n40C_1v95.sdc``
     - 7,173, 7,152 and 7,182
     - c729bb164b25ec00, 464d7629f7cd5eeb, 64fdd9beb4bdc440
   * - ``trk.shift.ss_100C_1v60.sdc``, ``trk.shift.tt_025C_1v80.sdc``, ``trk.shift.ff_n40C_1v95.sdc``
     - 2,314, 2,309 and 2,303
     - 826880b56ce86983, 3bca0013b2a6f788, 36d30264e41f96b8
   * - ``trk.capture.ss_100C_1v60.sdc``, ``trk.capture.tt_025C_1v80.sdc``, ``trk.capture.ff_n40C_1v95.sdc``
     - 2,615, 2,610 and 2,604
     - 3c5bd97b91e49727, b1c57e731f199a81, 9b5d4ea5a609aab9

Open items
~~~~~~~~~~

- The cell count, 59,546 against release 1.1's 52,000 and the requirements' about 38,000.
- The LEF, netlist and scan definition differ from release 1.6's, since the layout is new; the chains keep their
  lengths (8 of 1,075 to 1,076).
- The rtl check of sign-off rests 36 of 26,420 compare points on random cycles rather than a proof.

Release 1.6
-----------

Release 1.6 of ``trk`` is a new layout, built by ``make signoff SIGNOFF_ARGS=--record THREADS=6`` from a clean clone
of 4bc7dfa (run 50). Its RTL fixes two faults around a reset of the core domain and holds the SRAM test bypass of
release 1.5 in the wrappers themselves, so the flow's own synthesis, placement and repair build it and no ECO is
needed. Run 50 ended in SIGNOFF PASS with 29 checks and the lock compared, and every own check passed but the cell
count (61,232 against 52,000) and observability (465 cells in front of the macro pins reach no flop in capture, where
release 1.5 left none). The release run on run 50's build, run 51, from a clone inside the project's folder,
ended in SIGNOFF PASS with 30 checks, the lock and the record compared and the release flag set.

What changed from 1.5, and why:

- A host access pending when the core domain goes into reset was kept in the host port's request level, so the
  core performed it once out of reset and the next access took its acknowledge, with the dropped read's data or
  without its own write performed. The request level now falls while the core is down, and a request that was up
  before the reset starts nothing until host_req falls (:doc:`interface`, Host port). The host port bench sweeps
  the reset through reads and writes (2,196 cases).
- Records of channels that are not visited took their signal type from a copy of row 9 that the core reset cleared,
  while the context RAM keeps row 9. The copy now has no reset and takes a host write in the cycle that the RAM takes
  the row. The engine bench checks the types after a core reset and a row 9 write cut by one at 24 points.
- ``make unit-test`` shows both benches failing on copies of the RTL with each fault.
- The SRAM test bypass is part of ``rtl/sram_256x32.v`` and ``rtl/sram_512x32.v``, from release 1.5's patch
  unchanged. The capture simulation in ``make checks`` allows no unknown flop, and ``make observability`` runs on the
  routed netlist. Release 1.5's ECO (``eco/``, ``eco/mk/``, ``signoff/trk_bypass.toml``) stays in the tree outside
  the build and CI and runs at 1b1a665.
- Placement replaces every buffer tree that the fanout limit grows behind a tie cell with tie cells beside groups of
  at most 16 loads, since one such tree slewed at 0.83 ns after routing and stopped the ECO stage's constant net
  check, and the clock tree stage's scan enable walk takes clock buffers and inverters too.
- The interface and the plan settle the generator start state of every signal, the failed captures of an L1 reset on
  both lanes, the epoch count's meaning, misses and wrap, and several collisions and reset values that they had
  left open.

Before and after (``runs/50_release_1_6_signoff.rst`` has the full table):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run 48)
     - Release 1.6 (run 50)
   * - Flops masked in capture
     - none
     - none
   * - Cells in front of the macro pins that reach no flop in capture
     - none
     - 465
   * - Read path out of the macros, setup at ss_100C_1v60 (ns)
     - 1.581
     - 1.207
   * - Setup, hold (ns)
     - +0.679, +0.088
     - +0.761, +0.107
   * - Power on the workload, ss (mW)
     - 74.31
     - 74.24
   * - core_clk, func, ss (ns)
     - 2.919 to 3.289, skew 0.370
     - 2.947 to 3.406, skew 0.458
   * - Result-stream registers (ns)
     - 3.126 to 3.187
     - 3.188 to 3.211
   * - scan_clk over four trees, shift and capture, ss (ns)
     - 2.392 to 2.645, skew 0.253
     - 2.456 to 2.867, skew 0.411
   * - Standard cells in the layout, taps and fill aside
     - 59,898
     - 61,232

Deliverables
~~~~~~~~~~~~

``make handoff HANDOFF_RUN="run 50"``, packed from run 50's build in its clean clone, checked the files: the LEF matched
the GDS on all 147 pins (343 shapes), the timing models matched flat timing within 20 ps or 5%, each of the nine
hand-off SDCs (three modes, three corners) gave the same worst setup and hold slack, overall and by port, as the
committed constraints, to 0.0 ps, and ``trk.scandef`` matched the hand-off netlist on all eight chains.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256 (first 16 digits)
   * - ``trk.gds``
     - 148,458,922
     - 10a0681b4b2f4276
   * - ``trk.lef``
     - 80,626
     - 51b1f6bea30ee504
   * - ``trk.v``
     - 13,721,742
     - 236294e4691ee732
   * - ``trk.def``
     - 123,526,442
     - 5deaac37cee5b5f7
   * - ``trk.odb``
     - 256,256,090
     - 5ba53571a7db7dcf
   * - ``trk.scandef``
     - 535,120
     - 1350c917370c07dc
   * - ``trk__ss_100C_1v60.lib``
     - 329,786
     - 4b4ef06f4185786b
   * - ``trk__tt_025C_1v80.lib``
     - 366,365
     - a0381a55aff7a708
   * - ``trk__ff_n40C_1v95.lib``
     - 376,803
     - 6657902024021403
   * - ``trk.ss_100C_1v60.spef``
     - 108,367,812
     - 6f9854feb0eb35f4
   * - ``trk.tt_025C_1v80.spef``
     - 106,975,825
     - 37a4951a1d3058c4
   * - ``trk.ff_n40C_1v95.spef``
     - 105,883,928
     - a8be3270b435f2fe
   * - ``trk.func.ss_100C_1v60.sdc``, ``trk.func.tt_025C_1v80.sdc``, ``trk.func.ff_n40C_1v95.sdc``
     - 7,193, 7,208 and 7,178
     - 90cb784bb8729db8, 716cfe1f195cf8db, 350b456fc1e7f907
   * - ``trk.shift.ss_100C_1v60.sdc``, ``trk.shift.tt_025C_1v80.sdc``, ``trk.shift.ff_n40C_1v95.sdc``
     - 2,286, 2,341 and 2,287
     - 8a69e49f673404c8, b0ac62301bb6bd4f, 4c484241e8a82339
   * - ``trk.capture.ss_100C_1v60.sdc``, ``trk.capture.tt_025C_1v80.sdc``, ``trk.capture.ff_n40C_1v95.sdc``
     - 2,587, 2,642 and 2,588
     - c72b4961ef42e585, 6d96828a63d612d0, d7a5994d62ef829b

Open items
~~~~~~~~~~

- The cell count, 61,232 against 52,000 and the requirements' about 38,000.
- 465 cells in front of the macro pins reach no flop in capture. They are buffers and inverters on branches of the
  write data and address fanout that reach a macro pin alone, and holding those nets through placement and repair
  left the ring write data nets, each across five macros, at up to 4.62 ns of slew.
- The LEF and the scan definition differ from release 1.5's, since the layout is new, and the scan chains hold 8,605
  flops, eight more than before.
- ``make hold-correlation`` was not run on run 50's build.

Release 1.5
-----------

Release 1.5 of ``trk`` is release 1.4's routed layout with an SRAM test bypass added as a functional ECO, built by
``make signoff SIGNOFF_ARGS=--record THREADS=6`` from a clean clone of dcffda2 (run 48). In scan mode each SRAM
wrapper's read data is a function of the wrapper's own inputs (:doc:`plan`, SRAM test bypass), so a capture loads a
known value into the 352 flops that release 1.4 must mask, and every cell in front of the macros' pins reaches a flop.
Release 1.4's RTL, scripts and database stay as they are, and ``make`` still builds release 1.4's database first: the
RTL change is ``eco/sram_bypass.patch``, applied to a copy, and the ECO stage ``eco/bypass_stage.tcl`` copies the
patched synthesis's new cells into release 1.4's finished database with every release 1.4 cell locked. Its sign-off
configuration is ``signoff/trk_bypass.toml``, with the locked limits, release 1.4's modes, crossings, macros, power goal
and feeds, a ``[frozen]`` table that starts from release 1.4's routed DEF, and goals on the cells added, moved and
removed.

Run 48 built release 1.4's database again, byte for byte run 41's, and passed the sign-off command on it (28 checks;
the lock was not compared, since the clone stood outside the project's folder). It then built the bypass, whose
database is byte for byte run 47's, and passed the command on the bypass's configuration with 29 checks, the lock not
compared and the record written. Every own check of the bypass passed, and every release 1.4 target holds on its
layout. The release run on the bypass's configuration, run 49, from a clone inside the project's folder on run 48's
build, ended in SIGNOFF PASS with 31 checks, the lock and the record compared and the release flag set.

.. image:: trk_bypass_cells.png
   :alt: the bypass's new cells in red along the dout edges of the nine SRAM macros, on release 1.4's layout (run 48)

What changed from 1.4, and why:

- The capture simulation of release 1.4 must mask 352 flops that load SRAM read data, and 1,128 cells in front of the
  macro pins reach no flop in capture. Each wrapper now muxes its read data, under scan_mode, with an XOR of its write
  data and its own select, write enable and address (``eco/sram_bypass.patch``): 520 cells from the patched synthesis.
- The ECO stage finds each cone input in the routed database by tracing, since the layout's repair had chained
  inverters in front of two wrappers' scan_mode and write enable (run 43). The write enable is read through an inv_1
  beside web0's driver. Each data and address bit is read on the net at its macro pin, which keeps its wires and is
  held through every repair, with a buf_4 beside the pin where the loads lie over 150 um away or the pin would be slow
  (266 taps). Run 46's layout, whose repair was free to buffer those nets, left 25 repair buffers driving a macro pin
  alone.
- The touched nets are repaired for slew and capacitance on placement estimates and twice on the global routes, with
  every release 1.4 cell and untouched net held (125 buffers), and only the changed nets are routed again. Release
  1.4 has no spare cells, so this is an all-layer ECO: 920 cells added, none moved, removed or resized, 2,726 nets
  routed again.
- New own checks: ``bypass-equiv`` (the routed netlist against release 1.4's with scan_mode and scan_en low),
  ``bypass-capture-sim`` (no flop masked, with an inverted-select case), ``observability`` (cells that reach no flop
  in capture, by class, on both layouts), ``bypass-scan-def-check`` (the unchanged ``trk.scandef`` against the
  bypass's netlist) and ``bypass-unit`` (the wrapper bench's scan-mode section, as a patch). ``make
  bypass-checks-test`` shows each failing on a broken input.
- ``make bypass-handoff``, ``bypass-reports`` and ``bypass-pictures`` pack the bypass's hand-off and write the
  generated documents and pictures from its layout.

Before and after (``runs/48_release_1_5_signoff.rst`` has the full table):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 39)
     - Release 1.5 (run 48)
   * - Flops masked in capture
     - 352
     - none
   * - Cells in front of the macro pins that reach no flop in capture
     - 1,128
     - none
   * - Read path out of the macros, setup at ss_100C_1v60 (ns)
     - 2.160
     - 1.581
   * - Setup, hold (ns)
     - +0.674, +0.087
     - +0.679, +0.088
   * - Power on the workload, ss (mW)
     - 74.26
     - 74.31
   * - core_clk, func, ss (ns)
     - 2.903 to 3.268, skew 0.365
     - 2.919 to 3.289, skew 0.370
   * - Result-stream registers (ns)
     - 3.126 to 3.177
     - 3.126 to 3.187
   * - scan_clk over four trees, shift and capture, ss (ns)
     - 2.377 to 2.645, skew 0.268
     - 2.392 to 2.645, skew 0.253
   * - Standard cells in the layout, taps and fill aside
     - 58,962
     - 59,898 (920 added by the ECO and 16 antenna diodes by its router)

Deliverables
~~~~~~~~~~~~

``make bypass-handoff HANDOFF_RUN="run 48"``, packed from run 48's build in its clean clone, checked the files as for
1.4: the LEF matched the GDS on all 147 pins, the timing models matched flat timing within 20 ps or 5%, each of the
nine hand-off SDCs (three modes, three corners) gave the same worst setup and hold slack, overall and by port, as the
committed constraints, and ``trk.scandef``, unchanged from release 1.4, matched the bypass's netlist on all eight
chains. The LEF and the scan definition are byte for byte release 1.4's, since the ECO moved no pin and added no flop.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256 (first 16 digits)
   * - ``trk.gds``
     - 149,314,800
     - 29098c200637dc33
   * - ``trk.lef``
     - 81,397
     - 488e837a17027c39
   * - ``trk.v``
     - 13,678,296
     - 6be4a14bbbddea81
   * - ``trk.def``
     - 123,925,769
     - 42f19275fb5059aa
   * - ``trk.odb``
     - 268,356,819
     - c191a701e78199d4
   * - ``trk.scandef``
     - 534,751
     - 2af15f1f408d0429
   * - ``trk__ss_100C_1v60.lib``
     - 341,303
     - 11771f06350fda7b
   * - ``trk__tt_025C_1v80.lib``
     - 381,362
     - 8f3380e387b4eacc
   * - ``trk__ff_n40C_1v95.lib``
     - 390,120
     - 8e4990e8ddae3b46
   * - ``trk.ss_100C_1v60.spef``
     - 109,204,213
     - 7a4ed063590d31e9
   * - ``trk.tt_025C_1v80.spef``
     - 107,787,576
     - ba8c1afd535fea4b
   * - ``trk.ff_n40C_1v95.spef``
     - 106,690,126
     - bc93cc080adde55a
   * - ``trk.func.ss_100C_1v60.sdc``, ``trk.func.tt_025C_1v80.sdc``, ``trk.func.ff_n40C_1v95.sdc``
     - 7,165, 7,188 and 7,250
     - 02c7d3b33de7b306, 70a23bc50eb49345, 985021f31c215e18
   * - ``trk.shift.ss_100C_1v60.sdc``, ``trk.shift.tt_025C_1v80.sdc``, ``trk.shift.ff_n40C_1v95.sdc``
     - 2,290, 2,321 and 2,315
     - a49bf8a7fa98b6a8, 154a30080ad08a00, 4f884a58fa004d61
   * - ``trk.capture.ss_100C_1v60.sdc``, ``trk.capture.tt_025C_1v80.sdc``, ``trk.capture.ff_n40C_1v95.sdc``
     - 2,591, 2,622 and 2,616
     - 5086a81a46fe03eb, f4b73198f06167da, 41a298e9ab1d6109

Deciding runs
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - 43
     - ``signoff run signoff/trk_bypass.toml`` on the first cut, on run 41's build
     - SIGNOFF FAIL: equivalence failed on 65 registers (chained scan_mode and write-enable inverters), 842 nets
       without parasitics (bare brackets in new names)
   * - 44
     - the same on traced inputs
     - function, DRC, LVS and the frozen comparison right; electrical (448 slew misses) and setup (-2.289 ns) fail on
       far select gates and XORs across a context RAM
   * - 45
     - ``make signoff-bypass SIGNOFF_ARGS=--record`` with the touched nets repaired
     - SIGNOFF FAIL, one pin 0.5 ps over the slew limit; wrote the bypass's rows of ``runs/signoff.csv``
   * - 46
     - the same with the repair on the global routes at a 25% margin
     - SIGNOFF PASS, 31 checks; observability failed on 25 repair buffers that drive a macro pin alone
   * - 47
     - ``make signoff-bypass`` with the data and address bits read at their macro pins, on run 41's build
     - SIGNOFF PASS, 31 checks; every own check passes
   * - 48
     - ``make signoff SIGNOFF_ARGS=--record``, clean clone of dcffda2, six threads, empty HOME
     - release 1.4: SIGNOFF PASS, 28 checks, the lock not compared; bypass: SIGNOFF PASS, 29 checks, the lock not
       compared, the record written; every own check passes but the cell count
   * - 49
     - ``signoff run signoff/trk_bypass.toml --release`` on run 48's build, from a clone in the project's folder
     - SIGNOFF PASS, 31 checks, lock compared, record 17 of 17 compared, release flag set

Open items
~~~~~~~~~~

- Cell count: release 1.4's 58,962 standard cells and the bypass's 920 against release 1.1's target of 52,000; the
  pending row gives both.
- No test patterns are delivered, and the capture simulation runs at zero delay. scan_mode changing while a clock is
  high is excluded by the protocol alone (review items C4 and B6).
- The bypass observes the logic in front of the macros, not the macros themselves: a fault in an SRAM's array or
  decoder is seen only through a functional read, and the block has no memory self-test.
- The held macro pin nets cannot be repaired once the bypass loads them: the worst stands at 0.681 ns against the
  0.75 ns limit (``u_engine/u_bank0/u_macro/addr0[0]``, run 48). The stage's own global-route estimate read one pin at
  0.806 ns that sign-off read within the limit.
- Register clock gating (3.6 mW in the flops of 13 groups), tracking quality across 10 s gaps and the NavIC L1 code
  stay as in release 1.4. Every figure through an SRAM macro rests on its typical view with the constraints' derates.

Rebuilding
~~~~~~~~~~

Release 1.5 rebuilds from a clean clone of dcffda2 or any later commit that leaves ``rtl/``, ``constraints/``,
``eco/``, the stage scripts in ``flow/`` and the tool files that the stage keys read as they are there, at six
threads, in its own build folder. ``make signoff`` builds release 1.4 and signs it off, then builds and signs off the
bypass; ``make signoff-base`` and ``make signoff-bypass`` do one alone, and ``make bypass`` builds the bypass's
database alone once release 1.4's is built. The ECO stage sets its own thread count, so its result does not depend on
``THREADS`` (runs 47 and 48 built the same database at eight and six). The hand-off, report and picture targets
below are in 8fca688 and later commits. For the lock to be compared, the clone must stand where the sign-off command
finds it.

.. code-block:: sh

   mkdir -p /var/cache/trk && ln -s /var/cache/trk build
   make signoff SIGNOFF_ARGS=--record THREADS=6
   make bypass-handoff HANDOFF_RUN="run N"
   make bypass-reports bypass-pictures REPORT_RUN="run N"
   signoff run signoff/trk_bypass.toml --release -D build=build/flow -D bypass=build/bypass --out build/signoff/bypass-release

Release 1.4 rebuilds as its section says, from 8b51a68, or from dcffda2 and later commits with ``make signoff-base``
in place of ``make signoff`` and ``make handoff`` for its hand-off; run 48, at dcffda2, rebuilt its database byte for
byte. Release 1.3 rebuilds from 4e79147 at six threads, release 1.2 from 77218e4, release 1.1 from 5b16e9a and release
1.0 from dd92a3b, each at eight threads, as their sections say.

Release 1.4
-----------

Release 1.4 of ``trk`` is the routed layout of run 39, built by ``make signoff SIGNOFF_ARGS=--record THREADS=6`` from a
clean clone of 8b51a68, on the RTL of 6d0c515, in floorplan F and the frozen outline, and built again unchanged by run
41 from a clean clone of 70b69f0 on a new machine. It closes the block's test mode: the capture cycle between a scan
load and unload is a mode of the constraints that the sign-off command times at every corner, it is simulated on the
routed netlist, and the hand-off carries the chain order. The sign-off command passed on both runs with all 29 checks,
the capture mode timed at every corner among them, and every own check passed but the cell count against 52,000. Every
release 1.3 target holds: power on the workload is 74.26 mW against 90 mW, and the layout holds 58,962 standard cells
against 59,386. The release run of the command, run 42 on run 41's build, ended in SIGNOFF PASS with 30 checks, the
record of 17 figures compared and the release flag set. The first release run, run 40 on run 39's build, was cut off
when its machine was shut down, after lvs had passed and before drc ended, and gave no verdict.

What changed from 1.3, and why:

- A third mode, ``capture`` (scan_mode high, scan_en low, scan_clk at 40 ns with the shift's uncertainty, ports at
  40%), with its limits in the sign-off configuration, since the locked limits cover func and shift only. The lane and
  host crossing entries take ``modes = ["func"]``, and the reset pins' entry covers both test modes. The protocol from
  entry to exit, with every pin's value, is in :doc:`integration` (Scan test), and the plan (Test) says what the mode
  times and leaves untimed.
- The kit's scan flops check D and SCD whatever SCE holds, so the timer checks the same pins in shift and capture,
  and shift's hold repair has covered the capture paths since release 1.0. On release 1.3's own layout capture met
  hold by 0.171 ns at ff_n40C_1v95 (run 35).
- The flow repairs capture hold after func and shift in the clock tree, global route and ECO stages and counts its
  cells as their own class. Its first version defined the capture scenes after the stage's parasitics and timed them
  without wires, which added 147 buffers in run 38. The scenes are now defined with the others and their hold held
  back until the pass (6745461), which then added 2 cells in run 39.
- ``make capture-sim`` simulates one capture cycle of every flop on the routed netlist, against an evaluation of the
  synthesized netlist with the Liberty cell functions, in eight patterns. ``make scan-def`` writes ``trk.scandef``, a
  DEF SCANCHAINS section, from the stitched placement, and ``make scan-def-check`` traces every chain in the routed
  netlist against it. The hand-off carries the file and the capture SDCs.
- The core tree fell from 518 cells to 363: three core registers that placement had left 330 um from the others
  shrank every leaf. The clock tree stage moves such registers onto the others before the tree, and a core delay cell
  that overshoots its aim is taken down a size (run 37).
- The flow's electrical report now covers constant nets, which run 32's tie net failed at sign-off alone
  (``flow/constant_nets.tcl``, at the end of the ECO stage).
- ``make unit`` runs the eleven unit bench runs in CI, with a new SRAM wrapper bench that reads and writes every port in
  the first cycle after a gated idle span. ring_bank_tb now compares in four states, since it passed with every ring
  gate held shut.

Some figures moved within their limits. Hold in shift and capture fell from +0.171 to +0.087 ns at ff_n40C_1v95, on an
L1 write pointer bit into its first synchronizer stage; setup rose from +0.293 to +0.674 ns.

Before and after (``runs/39_release_1_4_signoff.rst`` has the full table):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 33)
     - Release 1.4 (run 39)
   * - Capture hold, ss and ff (ns)
     - not timed; +0.646 and +0.171 on the same layout (run 35)
     - +0.476 and +0.087
   * - Capture hold between former domains, ff (ns)
     - +0.178 (run 35)
     - +0.088
   * - Power on the workload, ss (mW)
     - 74.32
     - 74.26
   * - Setup, hold (ns)
     - +0.293, +0.143
     - +0.674, +0.087
   * - scan_clk over four trees, shift and capture, ss (ns)
     - 2.437 to 2.668, skew 0.231
     - 2.377 to 2.645, skew 0.268
   * - core_clk, func, ss (ns)
     - 2.897 to 3.282, skew 0.385
     - 2.903 to 3.268, skew 0.365
   * - Result-stream registers (ns)
     - 3.196 to 3.235
     - 3.126 to 3.177
   * - Standard cells in the layout, taps and fill aside
     - 59,177
     - 58,962
   * - Clock tree cells, four trees
     - 580
     - 425

Deliverables
~~~~~~~~~~~~

``make handoff HANDOFF_RUN="run 41"``, packed from run 41's build in its clean clone, checked the files as for 1.3:
the LEF matched the GDS on all 147 pins, the timing models matched flat timing within 20 ps or 5%, each of the nine
hand-off SDCs (three modes, three corners) gave the same worst setup and hold slack, overall and by port, as the
committed constraints, to 0.0 ps, and the scan definition matched the hand-off netlist on all eight chains. The
database, DEF, netlist, LEF, timing models and scan definition are byte for byte those packed from run 39; the GDS and
the SPEF files carry the date they were written, and the SDCs the run's name in their first line.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256 (first 16 digits)
   * - ``trk.gds``
     - 147,172,822
     - e6a802ccb7354783
   * - ``trk.lef``
     - 81,397
     - 488e837a17027c39
   * - ``trk.v``
     - 13,461,856
     - d71e0a3767a4767f
   * - ``trk.def``
     - 122,263,206
     - ca6341520d6f4e6c
   * - ``trk.odb``
     - 252,746,226
     - c41150c88b04cb20
   * - ``trk.scandef``
     - 534,751
     - 2af15f1f408d0429
   * - ``trk__ss_100C_1v60.lib``
     - 341,246
     - 98bfaa690ab468c4
   * - ``trk__tt_025C_1v80.lib``
     - 381,346
     - 951d28b169c86cde
   * - ``trk__ff_n40C_1v95.lib``
     - 390,194
     - e9ee9575759e1b02
   * - ``trk.ss_100C_1v60.spef``
     - 106,920,998
     - b5abc9f3c5823b31
   * - ``trk.tt_025C_1v80.spef``
     - 105,556,883
     - d8fc04b4b2aaa9ae
   * - ``trk.ff_n40C_1v95.spef``
     - 104,508,371
     - 72c570021160919c
   * - ``trk.func.ss_100C_1v60.sdc``, ``trk.func.tt_025C_1v80.sdc``, ``trk.func.ff_n40C_1v95.sdc``
     - 7,181, 7,196 and 7,198
     - d68e10789de4da62, f71d7e9350a28d39, c30410ec39195682
   * - ``trk.shift.ss_100C_1v60.sdc``, ``trk.shift.tt_025C_1v80.sdc``, ``trk.shift.ff_n40C_1v95.sdc``
     - 2,298, 2,301 and 2,287
     - 1a6481bf14021074, f982ea74799c0570, 12c6c6980dbf75ce
   * - ``trk.capture.ss_100C_1v60.sdc``, ``trk.capture.tt_025C_1v80.sdc``, ``trk.capture.ff_n40C_1v95.sdc``
     - 2,599, 2,602 and 2,588
     - 9f2a700436de9b06, dde8329068a25544, 57dc96188082eb22

Deciding runs
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - 35
     - ``signoff run --only timing,crossings`` with the capture mode, on run 33's build
     - slack and crossings pass: capture hold +0.171 ns (ff) and +0.646 ns (ss) on release 1.3's layout
   * - 36
     - the capture hold repair from run 33's placement, then ``signoff run`` without ``--record``
     - SIGNOFF FAIL on the record alone (the capture mode's exceptions and endpoints against run 33's figures)
   * - 37
     - tree-only rebuilds of runs 25 and 33, and two layouts with the stray registers moved
     - cause of the 518-cell core tree found; core tree 363 cells, 59,085 layout cells, every clock target kept
   * - 38
     - ``make signoff SIGNOFF_ARGS=--record``, clean clone of d98232a, six threads
     - SIGNOFF PASS, 29 checks; own checks pass but the cell count (59,085); 147 capture buffers from scenes timed
       without parasitics, so not released
   * - 39
     - ``make signoff SIGNOFF_ARGS=--record``, clean clone of 8b51a68, six threads
     - SIGNOFF PASS, 29 checks, capture among the modes; own checks pass but the cell count against 52,000 (58,962)
   * - 40
     - ``signoff run signoff/trk.toml --release`` on run 39's build
     - cut off when the machine was shut down, lvs passed and drc still running; no verdict
   * - 41
     - ``make signoff SIGNOFF_ARGS=--record``, clean clone of 70b69f0, six threads, new machine
     - SIGNOFF PASS, 29 checks; the sign-off record, own check figures, database, DEF and netlist equal to run 39's
   * - 42
     - ``signoff run signoff/trk.toml --release`` on run 41's build
     - SIGNOFF PASS, 30 checks, record 17 of 17 compared, release flag set

Open items
~~~~~~~~~~

- Cell count: 58,962 standard cells in the layout against release 1.1's target of 52,000 (run 39).
- Register clock gating: 3.6 mW in the flops of 13 groups (runs 27 and 28).
- No test patterns are delivered. A pattern must mask the 352 flops that load SRAM read data, and scan_mode changing
  while a clock is high is excluded by the protocol alone (review item C4). The capture simulation runs at zero delay.
- The worst capture hold path between former domains is 0.088 ns at ff_n40C_1v95, under the flow's 0.1 ns margin on
  sign-off parasitics: a Gray pointer bit with no logic, whose capture leaf on the core tree is 0.125 ns later than its
  launch leaf on the L1 tree (run 41). It meets the target of no negative slack, with no margin set for it beyond the
  constraints' 0.05 ns.
- Tracking quality of the bench's loop gains across 10 s gaps is not shown, and the NavIC L1 code rests on a public
  transcription, not on the ICD's first chips.
- Every figure that passes through an SRAM macro rests on its typical view with the constraints' derates, and the
  macros' power on their models plus 4.0 mW each.

Rebuilding
~~~~~~~~~~

Release 1.4 rebuilds from a clean clone of 8b51a68 or any later commit that leaves ``rtl/``, ``constraints/``, the
stage scripts in ``flow/`` and the tool files that the stage keys read (``tools/synth.tcl``, ``tools/tools.mk``) as they
are there (70b69f0 in run 41), at six threads, with the steps below in its own build folder. From 019ce67 on,
``flow/views.tcl`` also reads the database that ``VIEW_DB`` names, which makes the views stage run again on release
1.4's database. Run on run 41's build, it wrote the same netlist, LEF, Liberty and SDCs byte for byte, and SPEF that
differ in their date lines alone. From e2df49d on, ``make
signoff-base`` signs off release 1.4 alone, and ``make signoff`` goes on to the SRAM test bypass.
Release 1.3 rebuilds from 4e79147 at six threads, release 1.2 from 77218e4, release 1.1 from 5b16e9a and release 1.0
from dd92a3b, each at eight threads, as its section says.

.. code-block:: sh

   mkdir -p /var/cache/trk && ln -s /var/cache/trk build
   make signoff SIGNOFF_ARGS=--record THREADS=6
   make handoff HANDOFF_RUN="run N"
   make gray-report timing-summary integration-tables pictures layout-picture REPORT_RUN="run N" INTEGRATION_RUN="run N"
   signoff run signoff/trk.toml --release -D build=build/flow --out build/signoff/release

Release 1.3
-----------

Release 1.3 of ``trk`` is the routed layout of run 33, built by ``make signoff SIGNOFF_ARGS=--record THREADS=6`` from a
clean clone of 4e79147, on the RTL of 6d0c515, in floorplan F and the frozen outline of release 1.2. It is a power
release. The sign-off command passed on it with all 29 checks, with the power goal of 90 mW among its checks: the
workload draws 74.32 mW at ss_100C_1v60, against 114.07 mW in release 1.2. Every release 1.2 target holds, and the
layout holds 59,177 standard cells against release 1.2's 59,386. The release run of the command, run 34, passed with 30
checks, compared the record and set the release flag.

What changed from 1.2, and why:

- The RTL was opened on run 25's power split, which put 38.07 mW of the 114.07 mW in the SRAM models, nearly all of it
  in their clock pins at 13.8 pJ an edge, selected or not. Each clocked SRAM pin (port 0 of the seven rings, both ports
  of the two context RAMs) now takes its clock through an integrated clock gate enabled by its select, and the rings'
  unused port 1 clock is tied low (6d0c515). On the workload the gates open in 4.3% of the cycles for an L1 ring, 2.2%
  for an L5 ring and 0.1 to 0.3% for a context RAM port. The macros' models draw 0.61 mW.
- The clock tree stage holds the gates out of the core tree with their pins and places them beside the root, so that
  each pin's line of inverters stops with its gate. The gates' tied test enables get tie cells beside them (run 32).
- The scan enable tree is rebuilt at the clock tree stage as clusters of 24 pins by location, 375 buffers in three
  levels where placement's repair had grown 761 chained buffers, and the clock tree stage repairs setup only where a
  path misses its margin (runs 29 to 31). Both keep the layout under release 1.2's cell count.
- Register groups are not gated. Gates on 13 groups saved 3.6 mW more, but the tree builder balanced every branch to
  the gated ones and scan_clk reached 3.48 ns; of seven trees tried for them, the one that met 3.0 ns on estimates cost
  3,300 cells (runs 27 and 28).
- New own checks: ``gating`` (enabled shares on the workload), ``gating-timing`` (the gates' enables) and
  ``gating-mutants``; the clock check counts unclocked SRAM pins apart and fails on a used pin without core_clk.

Some figures moved within their limits: setup from +0.968 to +0.293 ns, since the clock tree stage no longer repairs
paths that meet their margin, and the result-stream registers from 3.155 to 3.208 ns to 3.196 to 3.235 ns.

Before and after (``runs/33_release_1_3_signoff.rst`` has the full table):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 25)
     - Release 1.3 (run 33)
   * - Power on the workload, ss (mW)
     - 114.07
     - 74.32
   * - SRAM models, nine macros (mW)
     - 38.07
     - 0.61
   * - Clock network (mW)
     - 14.68
     - 12.38
   * - scan_clk over four trees, shift, ss (ns)
     - 2.337 to 2.781, skew 0.444
     - 2.437 to 2.668 ns, skew 0.231 ns
   * - core_clk, func, ss (ns)
     - 2.918 to 3.362, skew 0.443
     - 2.897 to 3.282 ns, skew 0.385 ns
   * - Standard cells in the layout, taps and fill aside
     - 59,386
     - 59,177
   * - Setup, hold (ns)
     - +0.968, +0.119
     - +0.293, +0.143

Deliverables
~~~~~~~~~~~~

``make handoff HANDOFF_RUN="run 33"``, packed from run 33's build in its clean clone, checked the files as for
1.2: the LEF matched the GDS on all 147 pins, the timing models matched flat timing within 20 ps or 5%, and each
hand-off SDC gave the same worst setup and hold slack, overall and by port, as the committed constraints, to 0.0 ps.
The timing models are written from the layout with its SRAM clock gates, so every arc through a macro carries its gate
and line.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256 (first 16 digits)
   * - ``trk.gds``
     - 147,318,272
     - 9940181aa8427b6c
   * - ``trk.lef``
     - 81,078
     - dbbf2ef4eb5a98cd
   * - ``trk.v``
     - 13,490,200
     - 821fddc8a5b02262
   * - ``trk.def``
     - 122,482,440
     - 09714990b511ab7c
   * - ``trk.odb``
     - 253,266,973
     - ed37ac23356fb1ee
   * - ``trk__ss_100C_1v60.lib``
     - 341,844
     - 19b8cb741cbc922b
   * - ``trk__tt_025C_1v80.lib``
     - 381,139
     - e5ad746512491d9e
   * - ``trk__ff_n40C_1v95.lib``
     - 389,785
     - d68f6c2601ed0549
   * - ``trk.ss_100C_1v60.spef``
     - 107,169,499
     - bc6c4df26b1f8836
   * - ``trk.tt_025C_1v80.spef``
     - 105,783,423
     - 883b00416087d8d0
   * - ``trk.ff_n40C_1v95.spef``
     - 104,733,190
     - 9683fbbb0ae9d0ba
   * - ``trk.func.ss_100C_1v60.sdc``, ``trk.func.tt_025C_1v80.sdc``, ``trk.func.ff_n40C_1v95.sdc``
     - 7,193, 7,220 and 7,286
     - f86a5f491a122ce8, c5e2dc834fa05207, 1db4ea9ae17c8dd5
   * - ``trk.shift.ss_100C_1v60.sdc``, ``trk.shift.tt_025C_1v80.sdc``, ``trk.shift.ff_n40C_1v95.sdc``
     - 2,318, 2,325 and 2,299
     - af728a30db216c84, 3fed5d5869c3d5b4, 3ad058f018d3f857

Deciding runs
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - 32
     - ``make signoff SIGNOFF_ARGS=--record``, clean clone of d0d2b6d, six threads
     - SIGNOFF FAIL: electrical, 24 pins on the macro gates' tied test enables over the slew limit; all else passed
   * - 33
     - ``make signoff SIGNOFF_ARGS=--record``, clean clone of 4e79147, six threads
     - SIGNOFF PASS, 29 checks, the power goal among them; own checks pass but for the cell count against 52,000
       (59,177)
   * - 34
     - ``signoff run signoff/trk.toml --release`` on run 33's build
     - SIGNOFF PASS, 30 checks, the record's 17 figures compared; release flag set in the report

Open items
~~~~~~~~~~

- Cell count: 59,177 standard cells in the layout against release 1.1's target of 52,000 (run 33).
- Register clock gating: 3.6 mW in the flops of 13 groups, for a tree that starts each gated branch early enough
  without holding its flops apart from their neighbours (runs 27 and 28).
- Capture mode is neither timed nor simulated, and no test patterns or scan definition file are delivered.
- Tracking quality of the bench's loop gains across 10 s gaps is not shown, and the NavIC L1 code rests on a public
  transcription, not on the ICD's first chips.
- Every figure that passes through an SRAM macro rests on its typical view with the constraints' derates, and the
  macros' power on their models plus 4.0 mW each.

Rebuilding
~~~~~~~~~~

Release 1.3 rebuilds from a clean clone of 4e79147, or a later commit up to 7fd440d, which leave ``rtl/``,
``constraints/``, ``flow/`` and ``tools/`` as they are there, at six threads, with the steps below in its own build folder. Release 1.2 rebuilds
from 77218e4, release 1.1 from 5b16e9a and release 1.0 from dd92a3b, each at eight threads as its section says.

.. code-block:: sh

   mkdir -p /var/cache/trk && ln -s /var/cache/trk build
   make signoff SIGNOFF_ARGS=--record THREADS=6
   make handoff HANDOFF_RUN="run N"
   make gray-report timing-summary integration-tables pictures layout-picture REPORT_RUN="run N" INTEGRATION_RUN="run N"
   signoff run signoff/trk.toml --release -D build=build/flow --out build/signoff/release

Release 1.2
-----------

Release 1.2 of ``trk`` is the routed layout of run 25, built by ``make signoff SIGNOFF_ARGS=--record`` from a clean
clone of 77218e4 on the RTL frozen at 02dc0a2. It is a new floorplan of the same netlist in the same frozen outline.
The sign-off command passed on it with all 29 checks. The own checks pass but one: the layout's cell count, 59,386
against release 1.1's target of 52,000, is still missed. scan_clk's insertion delay in shift mode is now 2.781 ns
against 3.0 ns (3.278 ns in release 1.1). The release run of the command, run 26, passed with 30 checks and set the
release flag.

What changed from 1.1, and why:

- The floorplan (runs 23 and 24). L1 bank 0 and L5 bank 4 take the south corners, and the 1.7 mm gate between them
  lets the logic reach the south edge, where core_clk and scan_clk enter. L1 bank 1 moved from the south row to the
  west edge, across a lane channel from bank 0. The context RAMs sit low in the band beside the gate, and placement
  runs at density 0.6, so the logic gathers round the clock pins: 90% of the core registers lie within 1.5 mm of them,
  against 2.3 mm in release 1.1. Release 1.1's floorplan was the cause that runs 19 and 20 named and had not tried.
- The lane fence. Both lanes' registers and clock muxes stay in a 320 by 220 um fence in the lane channel, 0.4 to
  0.7 mm from the lane pins (0.8 and 1.35 mm in release 1.1), with their trees inside it.
- The scan_clk lines (run 23). The lines to the l1, l5 and host muxes are clkinv_16 at most 700 um apart instead of
  clkbuf_16 every 800 um, each of those muxes sits at the middle of its registers, and delay cells bring only the
  small trees up to the core tree's mean instead of every tree to the latest's.
- Pins. The lane pins gathered low on the west edge, beside the fence, and the result stream and register port stay
  low on the east edge, level with the logic. core_clk and scan_clk moved by 0.11 mm at most, the other south pins by
  0.18 mm at most (see the integration notes).
- The result-stream registers' window of 3.0 to 3.5 ns is an own check in ``make checks``, and the core_clk delay aims
  at 3.10 ns on placement estimates, since the gathered tree reads within 0.04 ns of them after routing.

Release 1.2 meets every target that release 1.1 met, and scan_clk's too. Some figures moved the other way within their
limits: the worst Gray spread from 0.145 to 0.218 ns (limit 1.0 ns), core_clk's latest sink from 3.356 to 3.362 ns
(limit 3.5 ns) and host_clk's from 1.28 to 1.46 ns (limit 3.0 ns).

Before and after (``runs/25_release_1_2_signoff.rst`` has the full table):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 21)
     - Release 1.2 (run 25)
   * - scan_clk over four trees, shift, ss (ns)
     - 2.732 to 3.278, skew 0.546
     - 2.337 to 2.781, skew 0.444
   * - core_clk, func, ss (ns)
     - 2.811 to 3.356, skew 0.546
     - 2.918 to 3.362, skew 0.443
   * - Result-stream registers, core_clk, ss (ns)
     - 3.157 to 3.259
     - 3.155 to 3.208
   * - Standard cells in the layout, taps and fill aside
     - 64,388
     - 59,386
   * - Setup, hold (ns)
     - +0.582, +0.093
     - +0.968, +0.119
   * - Power on the workload, ss (mW)
     - 114.82
     - 114.07

Deliverables
~~~~~~~~~~~~

``make handoff HANDOFF_RUN="run 25"``, packed from run 25's build in its clean clone, with the generated documents
of run 25 uncommitted in that clone, checked the files as for 1.1: the LEF matched the GDS on all 147 pins, the timing
models matched flat timing within 20 ps or 5%, and each hand-off SDC gave the same worst setup and hold slack, overall
and by port, as the committed constraints, to 0.0 ps.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256 (first 16 digits)
   * - ``trk.gds``
     - 145,419,350
     - e724a28e8bc710de
   * - ``trk.lef``
     - 81,457
     - 9120ce635ce6de80
   * - ``trk.v``
     - 13,346,811
     - c5b4d41106bc8bcb
   * - ``trk.def``
     - 121,279,969
     - 56c1d3e95ed90a18
   * - ``trk.odb``
     - 252,794,989
     - e823907cc3224133
   * - ``trk__ss_100C_1v60.lib``
     - 331,318
     - a92e973ca8a6cdc0
   * - ``trk__tt_025C_1v80.lib``
     - 369,788
     - f4126f92c039a483
   * - ``trk__ff_n40C_1v95.lib``
     - 375,476
     - df8959372e00e7e2
   * - ``trk.ss_100C_1v60.spef``
     - 106,032,775
     - 04a8b1091eaf7526
   * - ``trk.tt_025C_1v80.spef``
     - 104,630,367
     - aee0d25445deb83a
   * - ``trk.ff_n40C_1v95.spef``
     - 103,547,785
     - c7f5a6dc59798e2e
   * - ``trk.func.ss_100C_1v60.sdc``, ``trk.func.tt_025C_1v80.sdc``, ``trk.func.ff_n40C_1v95.sdc``
     - 7,209, 7,244 and 7,170
     - 59cbc46924b826b4, ec29d0bbe5886172, a1a903c5ca52ed97
   * - ``trk.shift.ss_100C_1v60.sdc``, ``trk.shift.tt_025C_1v80.sdc``, ``trk.shift.ff_n40C_1v95.sdc``
     - 2,286, 2,309 and 2,307
     - 09e292086660c8d4, 0cd468ae4e13848a, 8478a648c2e140f2

Deciding runs
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - 25
     - ``make signoff SIGNOFF_ARGS=--record``, clean clone of 77218e4, eight threads
     - SIGNOFF PASS, 29 checks; own checks pass but for the cell count (59,386)
   * - 26
     - ``signoff run signoff/trk.toml --release`` on run 25's build
     - SIGNOFF PASS, 30 checks, the record's 17 figures compared; release flag set in the report

Open items
~~~~~~~~~~

- Cell count: 59,386 standard cells in the layout against release 1.1's target of 52,000 (run 25). Repair at
  ss_100C_1v60 adds about 13,000 cells, 11,459 of them setup repair buffers, on long nets from small drivers and the
  engine's deep cones. The new floorplan and scan_clk lines cut 5,002 cells; placement that is not timing driven
  would cut about 1,000 more (run 23); no synthesis or placement setting tried came within 5,000 (runs 19 and 23).
- Ring port 1 stays clocked, as the frozen RTL gives it. L5 bank 3's port 1 clock pin is the latest sink of scan_clk
  and core_clk (2.781 ns in shift mode, against 2.659 ns for the latest register), the seven lines take 0.94 mW, and
  the macro's model charges 13.8 pJ for each edge at clk1 whether port 1 is selected or not, 2.26 mW a ring and
  15.8 mW for the seven at 81.84 MHz. Holding the pin static is an RTL change for a later release.
- Capture mode is neither timed nor simulated, and no test patterns or scan definition file are delivered.
- Tracking quality of the bench's loop gains across 10 s gaps is not shown, and the NavIC L1 code rests on a public
  transcription, not on the ICD's first chips.
- Every figure that passes through an SRAM macro rests on its typical view with the constraints' derates.

Rebuilding
~~~~~~~~~~

Release 1.2 rebuilds from a clean clone of 77218e4 or any later commit up to d35a0c7, which leave ``rtl/``,
``constraints/``, ``flow/`` and ``tools/`` as they are there, release 1.1 from a clean clone of 5b16e9a, and release
1.0 from a clean clone of dd92a3b, each with the steps below in its own build folder.

.. code-block:: sh

   mkdir -p /var/cache/trk && ln -s /var/cache/trk build
   make signoff SIGNOFF_ARGS=--record THREADS=8
   make handoff HANDOFF_RUN="run N"
   make gray-report timing-summary integration-tables pictures layout-picture REPORT_RUN="run N" INTEGRATION_RUN="run N"
   signoff run signoff/trk.toml --release -D build=build/flow --out build/signoff/release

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
