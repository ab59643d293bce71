Run 19: attempts at the layout's cell count
===========================================

Run 18 put 10,549 of release 1.0's 13,714 repair buffers in the design repair of the timing-driven global placement,
and 7,163 cells in the placement stage's repair_timing, most of them on paths of logic depth with 1 to 2 ns of slack at
sign-off. The target is 52,000 standard cells in the layout, taps and fill aside, against 63,389. The placement stage
of run 16 held 61,346, and the clock tree, hold, antenna and tie cells of the later stages add about 2,000, so the
placement stage would have to end near 50,000.

Each build below started from run 16's stages (dd92a3b), changed one group of settings, and ran the placement stage at
four threads. Cells are the placed database's standard cells, taps aside. The setup figure is the placement stage's
worst slack at ss_100C_1v60 on placement parasitics with ideal clocks.

Price of speed and compaction
-----------------------------

.. list-table::
   :header-rows: 1

   * - Build
     - Global placement's repair (um2)
     - Design repair, buffers
     - Setup repair, buffers in and out
     - Cells
     - Setup (ns)
   * - run 16 (density 0.45)
     - 86,659
     - 1,567
     - 3,480 / 4,198
     - 61,346
     - +1.205
   * - repair priced for area (area per period 0.3, slack spent on area)
     - 85,680
     - 1,457
     - 2,546 / 3,217
     - 60,718
     - +0.113
   * - the same at density 0.60
     - 76,334
     - 1,699
     - 3,103 / 3,713
     - 59,575
     - +0.025
   * - density 0.60, global placement keeps no repair
     - 0
     - 7,934
     - 8,460 / 3,391
     - 59,372
     - +0.648
   * - density 0.60, placement not timing driven
     - 0
     - 7,316
     - 8,627 / 4,287
     - 60,083
     - +0.678
   * - density 0.60, max_fanout 64
     - 78,059
     - 1,295
     - 2,418 / 2,911
     - 60,118
     - +1.453
   * - density 0.60, max_fanout 64, no repair kept
     - 0
     - 7,225
     - 9,725 / 4,619
     - 59,982
     - +0.834
   * - density 0.80
     - 67,991
     - 1,479
     - 2,542 / 2,651
     - 59,284
     - +1.353
   * - density 0.80, no repair kept
     - 0
     - 7,778
     - 7,913 / 2,527
     - 60,152
     - +1.307

Where global placement keeps none of its repair, the placement stage's own repair_design finds 3,500 to 3,850 slew
violations, 1,450 to 1,650 capacitance violations and 570 nets over the fanout limit, and buffers 7,200 to 7,900 of
them, so the buffers only move from one step to the next. Compaction took about 2,000 cells off, and density 0.80 no
more than 0.60. Routing at 0.80 opened with 15,264 tracks of overflow, which took 15 rounds to clear.

Synthesis for the layout's wires
--------------------------------

Synthesis trades slack for area and reports the clock met with 0.01 ns to spare on its estimate of the layout. We
asked it for a share of the period (aim) or heavier wires, kept the die at release 1.0's outline, and placed as run 16:

.. list-table::
   :header-rows: 1

   * - Build
     - Synthesized cells
     - Placed cells
     - Setup (ns)
   * - run 16
     - 46,223
     - 61,346
     - +1.205
   * - aim 0.85 of the period
     - 50,073
     - 64,277
     - +2.140
   * - aim 0.85, no repair kept in global placement
     - 50,073
     - 64,842
     - +0.789
   * - aim 0.75
     - 51,036
     - 66,002
     - +1.421
   * - wire load 1.5 times the estimate
     - 48,473
     - 61,812
     - +1.723
   * - wire load 2.0 times
     - 49,449
     - 62,677
     - +1.504

Faster logic left the layout's repair nearly as large (84,357 um2 in global placement at aim 0.85, against 86,659)
and added its own cells, so every build came out larger.

Conclusion
----------

No placement or synthesis setting came within 7,000 cells of the target. The repair answers the slew, capacitance and
fanout limits of some 4,300 nets at ss_100C_1v60 and the engine's deep cones, and neither changed much with the spread
of the placement. After a global placement at density 0.45 that keeps none of its repair, 4,285 nets break a slew,
capacitance or fanout limit: 2,024 of them span over 400 um and 1,341 between 150 and 400 um (half-perimeter), 563
have more than 24 sinks, and 2,850 are driven by size-1 cells. The repair is therefore answering long nets from small
drivers across a die that the nine macros span, more than a loose placement.

The scan enable's tree, 866 cells in run 16 and held constant by both constraint files, was kept out of global
placement's repair in one build at density 0.60. The clock tree stage's repair then built 774 buffers for its 8,597
pins, against 800 in the same build without it, so the change was dropped.

Density 0.60 saved about 1,400 cells at the placement stage (59,931 with the clock tree changes of run 20), but global
routing then opened with 17,333 tracks of overflow against 11,435, and on the flow's extraction after the ECO stage
the core tree's skew rose from 0.29 to 0.51 and 0.55 ns in two builds and core_clk's setup slack fell to +0.20 ns.
Density 0.45 is kept. The cell count stays open in the pending list with the release run's figure.

The other builds were judged at placement only, and the synthesis builds were not taken through equivalence.
