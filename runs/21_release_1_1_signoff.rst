Run 21: make signoff for release 1.1, recorded
==============================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` from a clean clone of 5b16e9a, with an empty HOME: the frozen RTL
(02dc0a2), the 2.0 ns flow bound on each Gray pointer bit, the clock trees of inverters with a non-default rule on
their upper levels and mux2_8 at all four clock muxes, the core_clk delay aimed at the result stream, and the own
cell count check. Every stage was built from the committed files. The clock tree and routing stages gave the same
figures at eight threads as the four-thread build of run 20.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 469 s
   PASS  slack        48 of 48 items passed, 474 s
   PASS  clocks       19 of 19 items passed, 697 s
   PASS  ir           2 of 2 items passed, 956 s
   PASS  lvs          11 of 11 items passed, 1898 s
   PASS  drc          3 of 3 items passed, 3412 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks then ran on the finished layout with the run's parasitics. The scan flush passed on all eight chains
(1,074 to 1,075 flops), the reset check on the RTL and the synthesized netlist, and the Gray pointers at both
corners. Two failed, as the pending list expects:

.. code-block:: text

   clock       sinks macros   min_ns  mean_ns   max_ns  skew_ns limit_ns skew_lim
   core_clk     7743     18    2.811    3.189    3.356    0.546     3.50     0.60
   scan_clk     8621     18    2.732    3.105    3.278    0.546     3.00     0.60
   FAIL scan_clk insertion delay 3.278 ns at u_engine/p1_data[15]$_DFFE_PN0P_/CLK is over the limit of 3.00 ns
   CELL COUNT FAIL: 64388 standard cells in the layout, taps and fill aside, over the limit of 52000

The 40 result-stream registers see core_clk 3.157 to 3.259 ns at ss_100C_1v60 (3.205 to 3.353 ns in run 16). The
skew of both clocks runs from the earliest SRAM clock pin, a macro line at 2.811 ns, to the latest register.

Runs 16 and 21
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16 (dd92a3b)
     - Run 21 (5b16e9a)
   * - Setup, ss_100C_1v60 (ns)
     - +0.699
     - +0.582
   * - Hold, ff_n40C_1v95 (ns)
     - +0.114
     - +0.093 (shift mode, an L1 write pointer bit)
   * - scan_clk over four trees, shift, ss (ns)
     - 2.870 to 3.298, skew 0.428
     - 2.732 to 3.278, skew 0.546
   * - core_clk, func, ss (ns)
     - 2.947 to 3.375, skew 0.428
     - 2.811 to 3.356, skew 0.546
   * - l1_clk, l5_clk, host_clk latest, ss (ns)
     - 1.97, 2.06, 1.39
     - 1.72, 2.12, 1.28
   * - Result-stream registers, core_clk, ss (ns)
     - 3.205 to 3.353
     - 3.157 to 3.259
   * - Gray spread, launch and capture referred, worst bus, ss (ns)
     - 0.689 and 0.695 (L5 write)
     - 0.145 and 0.144 (L1 write)
   * - Standard cells in the layout, taps and fill aside
     - 63,389
     - 64,388
   * - Setup repair buffers and rebuilt gates
     - 13,714 and 4,273
     - 14,252 and 5,102
   * - Cell area (um2): standard cells, SRAM macros
     - 676,473, 2,373,194
     - 674,718, 2,373,194
   * - Power on the workload, ss (mW): logic, SRAM macros, total
     - 41.00, 74.07, 115.07
     - 40.75, 74.07, 114.82
   * - Clock network power (mW)
     - 15.61
     - 15.37
   * - Clock slew at registers, typical (ps)
     - 111.3
     - 120.2
   * - Global routing overflow, first routes and final (tracks)
     - 11,435 and 0
     - 10,013 and 0
   * - DRC, LVS
     - clean
     - clean
   * - Static IR drop (%)
     - 0.36
     - 0.36

Cause and outcome
-----------------

- Gray spread: the flow's bound took the worst spread from 0.69 to 0.15 ns. The bound also holds hold repair back on
  those bits, so the block's worst hold is now a shift mode path into an L1 write pointer's first stage, at +0.093 ns.
- scan_clk: the faster tree gave 0.02 ns. The tree's upper levels are quicker, but its skew on sign-off parasitics
  rose from 0.43 to 0.55 ns and the latest register moved into the engine. The target stays open.
- core_clk and the result stream: the delay ahead of the core mux now follows the result-stream registers, which stay
  inside 3.0 to 3.5 ns with 0.16 ns to spare at the low end.
- Cells: 999 more than run 16. Setup repair rebuilt 829 more gates and inserted 538 more buffers. The placement stage
  differs from run 16 by the Gray bound, whose 16 paths had 0.63 ns of slack at placement, the least of the block; we
  did not trace which cells it caused. The target of 52,000 stays open (run 19).
- Setup fell by 0.12 ns, within the 5% OCV and uncertainties, which were not touched.

What was not run
----------------

- The flush simulates shift only; capture mode is not timed or simulated.
- The result-stream registers' arrival was taken by a short timer session on this run's database and sign-off SPEF,
  not by an own check.
- We did not trace which cells the Gray bound made placement repair add.
