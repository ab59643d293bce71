Run 33: make signoff for release 1.3, recorded
==============================================

``make signoff SIGNOFF_ARGS=--record THREADS=6`` from a clean clone of 4e79147, with an empty HOME: run 32's design
with a tie cell beside each macro clock gate for its test enable. Every stage was built from the committed files. The
make took 65 minutes, 49 of them in the sign-off command.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 429 s
   PASS  slack        45 of 45 items passed, 437 s
   PASS  power        6 of 6 items passed, 661 s
   PASS  lvs          11 of 11 items passed, 1713 s
   PASS  drc          3 of 3 items passed, 2950 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals hold the two rotations, the die area and, new in this release, power_mw at 90 mW. The own checks then ran
on the finished layout with the run's parasitics. The scan flush passed on all eight chains (1,074 to 1,075 flops), the
reset check on the RTL and the synthesized netlist, the clocks in both modes at both corners, the result-stream window,
the Gray pointers, the gating check on the workload and the gates' enable timing. One failed, as the pending list
expects:

.. code-block:: text

   scan_clk     8603      0    2.437    2.600    2.668    0.231     3.00     0.60
     static  18 macro clock pins see no clock
   CLOCKS PASS: mode shift, corner ss_100C_1v60
   core_clk     7736     11    2.897    3.207    3.282    0.385     3.50     0.60
     static  7 macro clock pins see no clock
   result-stream registers 40, core_clk 3.196 to 3.235 ns, window 3.00 to 3.50 ns
   GATING PASS
   GATING TIMING PASS: mode func, corner ss_100C_1v60
   CELL COUNT FAIL: 59177 standard cells in the layout, taps and fill aside, over the limit of 52000

Runs 25 and 33
--------------

Power on the workload at ss_100C_1v60 (mW):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25
     - Run 33
   * - Total (power_mw)
     - 114.07
     - 74.32
   * - Macros, models and the 4.0 mW allowance each
     - 74.07
     - 36.61
   * - An L1 ring's model (two macros)
     - 4.54
     - 0.116
   * - An L5 ring's model (five macros)
     - 4.54
     - 0.069 to 0.070
   * - A context RAM's model (two macros)
     - 3.15
     - 0.017
   * - Clock network
     - 14.68
     - 12.38
   * - Flops
     - 24.06
     - 24.05
   * - Other logic
     - 1.26
     - 1.28
   * - Internal, switching, leakage
     - 64.34, 13.21, 0.52
     - 26.32, 11.49, 0.51

Gating: 11 clock gates, one on each clocked SRAM pin, none on registers (0 of 8,597). On the workload, from the
release of core_rst_n, the gates are enabled in 4.3% of the cycles for the two L1 rings, 2.2% for the five L5 rings,
0.3% for each context RAM's port 0 and 0.1% for its port 1 (``make gating``).

Timing and clocks (ns):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25
     - Run 33
   * - Setup, worst (func, ss_100C_1v60)
     - +0.968
     - +0.293
   * - Hold, worst
     - +0.119 (shift, ff_n40C_1v95)
     - +0.143 (func, ff_n40C_1v95)
   * - Clock gate enables, setup and hold (func, ss and ff)
     -
     - +3.004 and +1.438
   * - scan_clk over four trees, shift, ss
     - 2.337 to 2.781, skew 0.444
     - 2.437 to 2.668, skew 0.231
   * - core_clk, func, ss
     - 2.918 to 3.362, skew 0.443
     - 2.897 to 3.282, skew 0.385
   * - Result-stream registers, core_clk, ss
     - 3.155 to 3.208
     - 3.196 to 3.235
   * - l1_clk, l5_clk, host_clk, func, ss (latest)
     - 1.68, 1.75, 1.46
     - 1.59, 1.64, 1.53
   * - Gray spread at most, launch to capture at most (ss, ff)
     - 0.218; 4.44, 1.62
     - 0.103; 4.31, 1.59
   * - Clock slew at registers, typical (ps)
     - 120.4
     - 120.1

Layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25
     - Run 33
   * - Logic from synthesis (synthesized cells)
     - 43,973 (46,223)
     - 43,999 (46,335)
   * - Clock trees, macro clock lines, feeds
     - 526
     - 649
   * - Scan enable tree
     - in the setup repair
     - 375
   * - Setup repair, buffers and rebuilt gates
     - 13,513
     - 12,877
   * - Slew, load, fanout and wire repair, port buffers
     - 985
     - 823
   * - Hold, antenna, tie cells, lockup latches
     - 389
     - 454
   * - Standard cells, taps and fill aside
     - 59,386
     - 59,177
   * - Standard-cell area (um2)
     - 659,759
     - 647,048
   * - Global route overflow, router violations, DRC, LVS
     - 0, 0, clean, clean
     - 0, 0, clean, clean
   * - Static IR drop
     - 0.35%
     - 0.25%

Setup fell from +0.968 to +0.293 ns, since the clock tree stage no longer repairs paths that meet its 0.05 ns margin.
The clock network's power fell by 2.3 mW, of which the gated lines and the lines removed with ring port 1 take most.
Nothing failed or went unchecked beyond the listed cell count and the items that the release notes keep open.
