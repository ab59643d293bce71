Run 53: make signoff for release 1.7, recorded
==============================================

``make signoff SIGNOFF_ARGS=--record THREADS=7`` from a clean clone of 0aac2bf inside the project's folder, with an
empty HOME and the build folder linked to a new folder under /var/cache. The make took about an hour: 11 minutes for
the flow from synthesis to the views, then the sign-off command and the own checks. The RTL is release 1.6's
(3f282f8); the layout is new. Its synthesized netlist is byte for byte the one of run 50's flow, and its placement
and clock tree stage reports equal those of run 52's, which had the same placement scripts.

What led here
-------------

Run 50's build of release 1.6, made again in the working tree from the same files, gave the same two misses:
observability failed with 465 cells in front of the macro pins, and the layout held 61,232 cells. The bypass cells
read each write data and address bit where synthesis left it, but global placement put them near the logic that
reads the wrappers' data, about 500 um from the pins (median over the 383 data and address pins), so repair buffered
the shared fanout into branches that reach a macro pin alone.

Placement trials, each from that build's power grid stage, placement stage only. Cells are the placed standard cells,
taps aside; slack is the placement stage's worst setup slack at ss_100C_1v60 on placement parasitics with ideal
clocks.

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells
     - Slack (ns)
   * - run 50's placement
     - 60,348
     - +0.500
   * - placement's repairs spend spare slack on area (``set_opt_config -spend_slack 1``)
     - 59,099
     - +0.153
   * - bypass inputs taken off their nets through placement, joined again after it
     - 59,145
     - +0.623
   * - both of the above
     - 59,705
     - +0.299
   * - bypass cells held through placement, inputs joined at the pins after it
     - 59,743
     - +0.616
   * - the same, spending slack
     - 59,020
     - +0.287
   * - bypass cells moved beside their pins after global placement, taps for far inputs
     - 60,017
     - +0.665
   * - all bypass cells kept in bands beside their macro pins in global placement, taps for far inputs
     - 59,804
     - +0.491
   * - the same, spending slack
     - 59,785
     - +0.091
   * - bypass cells held, spending slack, buf_4 taps only where the pin's net would slew over 0.45 ns
     - 59,297
     - +0.287
   * - the same, global placement keeping none of its own buffering
     - 58,426
     - +0.111

With the inputs taken off, the bypass cells drifted 628 um from their pins at the median. Moving them to their pins
after global placement made repair_design insert 1,390 to 1,443 buffers instead of 683, and lowered slack when slack
was spent. Held where global placement put them, their inputs stood about 530 um from the pins, 309 of 383 pins with
none within 150 um, so those inputs need a buffer beside the pin or a long held net.

Full layouts in the working tree, seven threads:

- Bands for all bypass cells, slack not spent: 61,959 cells, and 7 macro-front cells, the inverters into web0, which
  that version did not join (the bypass reads the write enable ahead of them).
- Held bypass cells, slack spent, buf_2 taps for every input over 200 um from its pin, web0 through an inverter
  (b6a22ec): 60,722 cells, 303 taps, no macro-front cell. The taps' 500 um nets took repair buffers of their own.
- The same with buf_4 taps only where needed and global placement keeping no buffering (6393c57): the first build
  stopped at the ECO stage's constant net check, a scan_en net at 0.655 ns against 0.6375 ns; with a 25% slew margin
  for the test control trees in that stage it passed, with 59,526 cells.
- The same with the port 0 read muxes banded beside their pins: 58,186 cells after placement, but the clock tree
  stage's setup repair inserted 1,644 buffers and rebuilt 2,011 cones, and the layout held 62,306.
- Run 52, the sign-off of 6393c57, failed on electrical (``runs/52_release_1_7_first_signoff.rst``); 0aac2bf mends
  the ECO stage, and this run signs it off.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 208 s
   PASS  gatesim      22 of 22 items passed, 395 s
   PASS  electrical   28 of 28 items passed, 404 s
   PASS  slack        66 of 66 items passed, 422 s
   PASS  power        6 of 6 items passed, 583 s
   PASS  ir           2 of 2 items passed, 752 s
   PASS  rtl          7 of 7 items passed, 866 s
   PASS  lvs          11 of 11 items passed, 1554 s
   PASS  drc          3 of 3 items passed, 2792 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The rtl check rests 36 of 26,420 compare points on 20,000 random cycles rather than a proof (39 in run 50).

Own checks
----------

.. code-block:: text

   CLOCKS PASS: mode func, corner ss_100C_1v60       (and func ff, shift and capture at ss and ff)
   GRAY PASS: mode func, corner ss_100C_1v60         (and ff)
   GATING PASS
   GATING TIMING PASS: mode func, corner ss_100C_1v60  (and the other five)
   SCAN FLUSH PASS: 8 chains
   RESET X PASS: 1191 samples of the outputs, none unknown
   CAPTURE PASS: 8 patterns on 8 chains
   SCAN DEF PASS: 8 chains, 8605 flops, 6 lockup latches
   OBSERVABILITY PASS: every cell in front of the SRAM macro pins reaches a flop or output port in capture (release 1.7)
   CELL COUNT FAIL: 59546 standard cells in the layout, taps and fill aside, over the limit of 52000
   CELL COUNT PASS: 59546 standard cells in the layout, taps and fill aside, within 59930

Every own check passed but the cell count against release 1.1's 52,000, which fails on every layout since release
1.1 and stays listed in ``signoff/pending``. The layout's standard cells by step (``make cell-count-bound``'s table):

.. list-table::
   :header-rows: 1

   * - Class
     - Run 50
     - Run 53
   * - Logic from synthesis
     - 43,462
     - 46,183
   * - Slew, load, fanout and wire repair, port buffers
     - 1,070
     - 5,501
   * - Setup repair buffers
     - 10,768
     - 5,520
   * - Setup repair, gates rebuilt or cloned
     - 4,447
     - 654
   * - Clock trees, macro clock lines, feeds, scan enable tree
     - 1,016
     - 850
   * - Hold and capture hold buffers
     - 37
     - 97
   * - Antenna cells, ties, lockup latches
     - 432
     - 541
   * - SRAM test bypass taps
     - none
     - 200
   * - Standard cells, taps and fill aside
     - 61,232
     - 59,546

With no buffering kept from global placement and slack spent on area, repair_design does the slew and load repair
once, setup repair rebuilds far fewer cones, and the units keep 2,721 more of their synthesized cells.

Against run 50
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 50 (release 1.6)
     - Run 53 (release 1.7)
   * - Cells in front of the macro pins that reach no flop in capture
     - 465
     - none
   * - Standard cells in the layout, taps and fill aside
     - 61,232
     - 59,546
   * - Standard-cell area (um2)
     - 669,995
     - 675,671
   * - Read path out of the macros, setup at func ss_100C_1v60 (ns)
     - 1.207
     - 1.090
   * - Setup func ss, tt, ff (ns)
     - +0.761, +3.462, +4.226
     - +0.521, +3.363, +4.127
   * - Hold func ss, tt, ff (ns)
     - +0.410, +0.213, +0.133
     - +0.493, +0.244, +0.142
   * - Setup shift and capture ss, tt, ff (ns)
     - +16.580, +17.713, +18.148
     - +15.738, +17.245, +17.864
   * - Hold shift and capture ss, tt, ff (ns)
     - +0.618, +0.229, +0.107
     - +0.597, +0.273, +0.138
   * - core_clk, func, ss (ns)
     - 2.947 to 3.406, skew 0.458
     - 2.943 to 3.317, skew 0.374
   * - Result-stream registers (ns)
     - 3.188 to 3.211
     - 3.253 to 3.281
   * - l1_clk, l5_clk, host_clk, ss (ns)
     - at most 1.695, 1.703, 1.499; skew at most 0.125
     - at most 1.578, 1.736, 1.723; skew at most 0.163
   * - scan_clk, shift and capture, ss (ns)
     - 2.456 to 2.867, skew 0.411
     - 2.633 to 2.861, skew 0.228
   * - Gray spread, launch and capture referred, ss (ns)
     - at most 0.188 and 0.188
     - at most 0.059 and 0.059
   * - Gray launch to capture, ss and ff (ns)
     - 4.175 and 1.514
     - 4.161 and 1.528
   * - Clock gate enables, func, setup ss and hold ff (ns)
     - 1.716 and 1.223
     - 2.460 and 1.199
   * - Power on the workload, ss (mW)
     - 74.24
     - 74.35 (macros 36.61, clock network 12.36, flops 24.06, other logic 1.32)
   * - Clock slew at registers, typical (ps)
     - 115.4
     - 122.2
   * - Scan chains
     - 8 of 1,075 to 1,076, 8,605 flops
     - 8 of 1,075 to 1,076, 8,605 flops
   * - Router violations, DRC, LVS, static IR drop
     - 0, clean, clean, 0.25%
     - 0, clean, clean, 0.24%
   * - Rotation, 2 ms and 0.25 ms (cycles)
     - 18,788 and 2,668
     - 18,788 and 2,668

The power split sorts ``power/instances.tsv`` by cell type: SRAM macros with the 4.0 mW allowance each, clock
buffers, inverters and gates, flops and latches, and the rest. The same split of run 50's file gives clock network
12.27 and other logic 1.30 mW, against the 12.22 and 1.34 that run 50's record gives.

Hand-off and generated documents
--------------------------------

``make gray-report timing-summary integration-tables pictures layout-picture REPORT_RUN="run 53"
INTEGRATION_RUN="run 53"`` and ``make handoff HANDOFF_RUN="run 53"`` ran in the clean clone on this build, with
nothing built again. The hand-off checks passed (LEF against GDS on 147 pins, Liberty within 20 ps or 5% of
flat timing, the nine SDCs to 0.0 ps, the scan definition on eight chains). The generated documents read 0aac2bf-dirty, since the clone held the new
sign-off record.

Hold correlation
----------------

``make hold-correlation`` ran in the clean clone on this build after the release run had started. At ff_n40C_1v95
sign-off read the worst hold endpoints at most 11.6 ps (func, 12 endpoints) and 16.5 ps (shift and capture, 11
each) below the flow's extraction of the finished layout, and at most 26 ps below the repair's view, within the flow's
0.1 ns hold margin.

Routing
-------

The route stage's global route ended 2 tracks over capacity on 2
gcell edges, and detailed routing ended with no violation in every stage.
