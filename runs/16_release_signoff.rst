Run 16: make signoff for the release, recorded
==============================================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of dd92a3b, with an empty HOME, at eight threads: the frozen
RTL (02dc0a2), the limits file with the die-area goal, scan_clk straight into the core mux (run 15), the views stage
reading back its extraction, and the testbench with the lane clock offset runs. Every stage was built from the
committed files.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 32 s
   PASS  equiv        6 of 6 items passed, 242 s
   PASS  mutants      2 of 2 items passed, 502 s
   PASS  electrical   19 of 19 items passed, 514 s
   PASS  slack        48 of 48 items passed, 538 s
   PASS  clocks       19 of 19 items passed, 754 s
   PASS  ir           2 of 2 items passed, 1090 s
   PASS  lvs          11 of 11 items passed, 1999 s
   PASS  drc          3 of 3 items passed, 3627 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals check now holds the die of 6,393,116 um2 inside the 6,386,000 to 6,400,000 um2 window of the frozen
outline. The own checks then ran on the finished layout with the run's parasitics. The scan flush passed on all eight
chains (1,074 to 1,075 flops), the reset check on the RTL and the synthesized netlist, and the Gray pointers at both
corners. The clock check passed in function mode at both corners and in shift mode at ff_n40C_1v95, and failed on
scan_clk at ss_100C_1v60:

.. code-block:: text

   clock       sinks macros   min_ns  mean_ns   max_ns  skew_ns limit_ns skew_lim
   core_clk     7743     18    2.947    3.290    3.375    0.428     3.50     0.60
   scan_clk     8621     18    2.870    3.203    3.298    0.428     3.00     0.60
   FAIL scan_clk insertion delay 3.298 ns at u_capture/since_l1_epoch[3]$_DFFE_PN1P_/CLK is over the limit of 3.00 ns

The result-stream registers see core_clk 3.205 to 3.353 ns at ss_100C_1v60, inside the 3.0 to 3.5 ns that the
neighbours' trees ask for.

.. list-table:: Runs 14 and 16
   :header-rows: 1

   * - Figure
     - Run 14 (ff74ce8)
     - Run 16 (dd92a3b)
   * - Setup, func, ss_100C_1v60 (ns)
     - +0.883
     - +0.699
   * - Hold, func, ff_n40C_1v95 (ns)
     - +0.113
     - +0.114
   * - scan_clk insertion, shift, ss (ns)
     - 3.396
     - 3.298
   * - scan_clk skew (ns)
     - 0.401
     - 0.428
   * - core_clk insertion, func, ss (ns)
     - 3.328
     - 3.375
   * - Clock slew at registers, typical (ps)
     - 112.4
     - 111.3
   * - Gray spread, launch and capture referred, ss (ns)
     - 0.244
     - 0.689 and 0.695 (L5 write pointer)
   * - Standard cells in the layout, taps and fill aside
     - 63,204
     - 63,389
   * - Cell area (um2)
     - 673,595
     - 676,473
   * - Power on the workload, ss (mW)
     - 115.1
     - 115.1
   * - Static IR drop (%)
     - 0.36
     - 0.36

The L5 write pointer's spread grew from 0.09 to 0.69 ns: bit 1 reaches its first synchronizer stage through one
buffer over a longer route in this routing (2.02 ns of path against 1.33 to 1.46 ns for the others). The first
stages' own clocks lie within 6 ps of each other, so the capture referred spread differs from the launch referred one
by 6 ps. Both stay under 1.0 ns.

Cells by class
--------------

``make cell-classes`` on this run's routed database:

.. code-block:: text

   Class                                    Synthesis cells  Layout cells   Change  Layout um2
   Logic from synthesis, 23 units and top          46221         42666    -3555      542766
   Scan lockup latches                                 0             6       +6          91
   Clock tree buffers and inverters                    0           644     +644       12562
   Macro clock lines                                   0           106     +106        2387
   Clock feeds and delay cells                         0            11      +11         220
   Port buffers                                        0           105     +105         783
   Slew, load, fanout and wire repair                  0          1189    +1189        8329
   Setup repair buffers                                0         13714   +13714       80921
   Setup repair, gates rebuilt or cloned               0          4273    +4273       25374
   Hold buffers                                        0           279     +279        1266
   Antenna repeaters and load gates                    0           178     +178        1100
   Antenna diodes                                      0           117     +117         293
   Tie cells                                           2           101      +99         379
   Standard cells, taps and fill aside             46223         63389   +17166      676473

The units' rows are in the specification's Size section. Setup repair at ss_100C_1v60 is most of the growth, and
it did not shrink when placement kept none of its buffers (run 15). The classes that repair margins could
inflate are small: design repair with its 15% slew margin is 1,189 cells, scan_en and scan_mode trees included, and
hold buffers are 279. We did not count how many of the hold buffers sit on scan links that another chain order would
spare, and no class was cut.

What was not run
----------------

- The flush simulates shift only; capture mode (scan_mode high, scan_en low) is not timed or simulated.
- The Gray pointers and clocks were judged at ss_100C_1v60 and ff_n40C_1v95 only, as the sign-off command's corners
  for slack are; tt_025C_1v80 appears in the timing summary and the integration tables.
