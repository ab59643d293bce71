Run 25: make signoff for release 1.2, recorded
==============================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` from a clean clone of 77218e4, with an empty HOME: the frozen RTL
(02dc0a2), floorplan F of run 23 with its lane fence and density 0.6, the scan_clk lines of inverters balanced to the
core tree, and the result-stream aim of 3.10 ns. Every stage was built from the committed files. The make took 68
minutes, 57 of them in the sign-off command.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 402 s
   PASS  clocks       19 of 19 items passed, 653 s
   PASS  power        6 of 6 items passed, 782 s
   PASS  ir           2 of 2 items passed, 1059 s
   PASS  lvs          11 of 11 items passed, 2033 s
   PASS  drc          3 of 3 items passed, 3406 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks then ran on the finished layout with the run's parasitics. The scan flush passed on all eight chains
(1,074 to 1,075 flops), the reset check on the RTL and the synthesized netlist, the clocks in both modes at both
corners, the result-stream window and the Gray pointers at both corners. One failed, as the pending list expects:

.. code-block:: text

   clock       sinks macros   min_ns  mean_ns   max_ns  skew_ns limit_ns skew_lim
   scan_clk     8621     18    2.337    2.577    2.781    0.444     3.00     0.60
   CLOCKS PASS: mode shift, corner ss_100C_1v60
   core_clk     7743     18    2.918    3.163    3.362    0.443     3.50     0.60
   result-stream registers 40, core_clk 3.155 to 3.208 ns, window 3.00 to 3.50 ns
   CLOCKS PASS: mode func, corner ss_100C_1v60
   CELL COUNT FAIL: 59386 standard cells in the layout, taps and fill aside, over the limit of 52000

Runs 21 and 25
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21 (5b16e9a, release 1.1)
     - Run 25 (77218e4, release 1.2)
   * - Setup, ss_100C_1v60 (ns)
     - +0.582 (func)
     - +0.968 (func)
   * - Hold, ff_n40C_1v95 (ns)
     - +0.093 (shift, an L1 write pointer bit)
     - +0.119 (shift)
   * - scan_clk over four trees, shift, ss (ns)
     - 2.732 to 3.278, skew 0.546
     - 2.337 to 2.781, skew 0.444
   * - core_clk, func, ss (ns)
     - 2.811 to 3.356, skew 0.546
     - 2.918 to 3.362, skew 0.443
   * - l1_clk, l5_clk, host_clk latest, ss (ns); skew at most
     - 1.72, 2.12, 1.28; 0.09
     - 1.68, 1.75, 1.46; 0.13
   * - Result-stream registers, core_clk, ss (ns)
     - 3.157 to 3.259
     - 3.155 to 3.208
   * - Gray spread, launch and capture referred, worst bus, ss (ns)
     - 0.145 and 0.144 (L1 write)
     - 0.218 and 0.218 (L1 read)
   * - Gray launch to capture, ss and ff (ns)
     - at most 4.13 at ss
     - at most 4.44 and 1.62
   * - Standard cells in the layout, taps and fill aside
     - 64,388
     - 59,386
   * - Standard cells by class: logic units, setup repair, other repair and port buffers, clock network, hold, antenna,
       tie and lockup cells
     - 42,317; 19,354; 1,318; 741; 658
     - 43,973; 13,513; 985; 526; 389
   * - Cell area (um2): standard cells (of them clock network), SRAM macros
     - 674,718 (14,938), 2,373,194
     - 659,759 (14,601), 2,373,194
   * - Power on the workload, ss (mW): clock network, other logic, SRAM macros, total
     - 15.37, 25.38, 74.07, 114.82
     - 14.68, 25.32, 74.07, 114.07
   * - Clock slew at registers, typical (ps)
     - 120.2
     - 120.4
   * - Global routing: track usage, overflow (flow's global route)
     - 18.3%, 0
     - 15.6%, 0
   * - Routed wire length, vias
     - 4.83 m, 607,873
     - 4.13 m, 577,178
   * - DRC, LVS
     - clean
     - clean
   * - Static IR drop (%)
     - 0.36
     - 0.35

The SRAM macros' 74.07 mW is the macros' models, 38.07 mW, and the limits file's allowance of 4.0 mW a macro; the ring
macros' model power is their two clock pins' internal energy alone. The clock network's cells and area are the
trees, the macro clock lines and the scan_clk lines and delay cells (``make cell-classes``).

Cause and outcome
-----------------

- scan_clk: met, 0.50 ns earlier. The logic gathers round the clock pins, the scan_clk lines to the small trees are
  inverters, and the trees are balanced to the core tree's mean. The latest sink is now L5 bank 3's port 1 clock pin,
  at the end of a 3.5 mm macro line: the latest register sees 2.659 ns.
- core_clk: the delay ahead of the core mux puts the result-stream registers at 3.155 to 3.208 ns, 0.155 ns inside the
  window, and the own check now holds them there.
- Cells: 5,002 fewer than run 21, 5,841 of them setup repair, since the logic's nets are shorter. The target of
  52,000 stays open.
- Setup rose by 0.39 ns and hold by 0.03 ns, with the 5% OCV and uncertainties untouched.
- The worst Gray spread rose from 0.145 to 0.218 ns: the L1 read pointer's bits run from the FIFO's read side, on
  core_clk, into the lane fence, and the flow's 2.0 ns bound holds each of them.

What was not run
----------------

- The flush simulates shift only; capture mode is not timed or simulated.
- The latest register's arrival (2.659 ns) and the macro pins' arrivals were taken by a short timer session on this
  run's database and sign-off SPEF, not by an own check.
