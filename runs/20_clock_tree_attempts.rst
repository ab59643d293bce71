Run 20: clock tree attempts for scan_clk
========================================

Run 16 left scan_clk at 3.298 ns over the four trees in shift mode at ss_100C_1v60 on sign-off parasitics, against
3.0 ns. Run 15 showed that the core tree spends 0.70 ns before its root and then about 1 ns a millimetre, with six to
eight levels driving 0.3 to 0.4 pF each at slews of 0.35 to 0.4 ns. This run tries the three causes that had not been
tried: the trunk's cost, the register reach, and the result-stream registers' late arrival.

Each build took run 16's placement (dd92a3b) or a new one through the clock tree stage at four threads and was judged
on the stage's placement estimates. The promising ones went on through routing and the ECO stage and were judged on
the flow's extraction, which read scan_clk 0.236 ns under sign-off in run 16.

The trunk's cost
----------------

On run 16's placement, latest arrival at ss_100C_1v60 on placement estimates (ns):

.. list-table::
   :header-rows: 1

   * - Build
     - core_clk, func
     - scan_clk, four trees
     - Latest tree in shift mode
     - Levels
   * - run 16 (clkinv 4 to 16, buf 4 to 16)
     - 3.050
     - 3.030
     - L5
     - 8
   * - clkinv_8, clkinv_16 and clkbuf_16 only
     - 2.917
     - 3.029
     - host
     - 7
   * - run 16's cells, sink clusters of 30 and cells at most 500 um apart
     - 3.230
     - 3.170
     - L5
     - 11
   * - clkinv_8, clkinv_16 and clkbuf_16, cells at most 300 um apart
     - 3.949
     - 3.873
     - core
     - 18
   * - the same, slew aim scaled by 0.5
     - 3.160
     - 3.083
     - core
     - 13
   * - the same, sink clusters of 30
     - 2.895
     - 3.007
     - host
     - 8
   * - the same, sink buffers at half their load limit
     - 2.917
     - 3.029
     - host
     - 7
   * - the same, non-default rule (double width and spacing) on the upper half of the levels
     - 2.885
     - 2.998
     - host
     - 7
   * - the same, feed lines to the lane and host muxes at 500 um a stage
     - 2.917
     - 3.376
     - core
     - 7
   * - the same, feed lines at 1,200 um a stage
     - 2.917
     - 3.094
     - L1
     - 7

At ss_100C_1v60 a stage costs about 0.3 ns in the cell alone, so shorter stages and sharper slews only add levels and
time. Inverters of sizes 8 and 16 beat the two-stage buffers, and the wide upper levels save little on estimates. The
core tree came 0.13 ns earlier, but in shift mode the small trees set the time: their feed lines run 1.2 to 2.2 mm
from the scan_clk pin to the lane and host muxes, and the feed balancing then delays the core tree to their mean.

On the flow's extraction after the ECO stage, the non-default rule showed what the estimates do not:

.. list-table::
   :header-rows: 1

   * - Build
     - core_clk, func
     - scan_clk, four trees
     - scan_clk skew
   * - run 16
     - 3.139
     - 3.062
     - 0.294
   * - clkinv_8, clkinv_16 and clkbuf_16
     - 3.146
     - 3.262
     - 0.421
   * - the same with the non-default rule
     - 3.048
     - 3.166
     - 0.409

The register reach
------------------

A denser placement draws the logic together but cannot move the registers that serve the nine macros, which span
the die. The same tree on a placement at density 0.80 reached core_clk 2.934 ns on estimates against 2.917 ns at 0.45,
and scan_clk 3.387 ns on extraction. At density 0.60 with this run's tree settings, the core tree's skew on extraction
rose to 0.51 and 0.55 ns in two builds, because global routing started with half again as much overflow, and scan_clk
read 3.258 and 3.303 ns. A new macro placement was not tried.

The result-stream registers
---------------------------

core_clk reaches the core mux through delay cells that scan_clk bypasses. They had aimed the mean of all core
registers at 2.65 ns on estimates, which in run 16 added no cell. They now aim the earliest of the 40 result-stream
registers (the starts of every path to res_valid, res_last and res_data, and the ends of every path from res_ready)
at 2.85 ns on estimates, 0.28 ns under sign-off. Those registers then keep 3.0 to 3.5 ns in function mode whatever
the tree's speed, and scan_clk gets the tree alone. In the build below they read 2.980 to 3.064 ns on the flow's
extraction, against run 16's 3.008 to 3.127 ns.

What was kept
-------------

The tree of clkinv_8, clkinv_16 and clkbuf_16 with the non-default rule on the upper half of the levels, mux2_8 for
all four clock muxes (the lane and host mux2_4 took 0.48 to 0.54 ns), and the delay aimed at the result stream. A
build of the final flow from run 16's synthesis at four threads gave, on the flow's extraction after the ECO stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - run 16
     - This flow
   * - scan_clk, four trees, latest (ns)
     - 3.062
     - 3.046
   * - scan_clk skew (ns)
     - 0.294
     - 0.340
   * - core_clk latest (ns)
     - 3.139
     - 3.126
   * - l1_clk, l5_clk, host_clk latest (ns)
     - 1.885, 1.966, 1.373
     - 1.649, 1.968, 1.235
   * - Setup, core_clk, func, ss (ns)
     - +0.55
     - +0.56
   * - Global routing overflow, first and after rip-up (tracks)
     - 11,435 and 249
     - 10,013 and 89

A feed balancing that keeps its first aim and never passes it was also built. It moved the latest tree from the host
to the core and left scan_clk at 3.065 ns, so it was dropped.

On run 16's offset from this extraction to sign-off, scan_clk should land near 3.28 ns. It stays open in the pending
list. No structure tried in runs 12 to 20 brought the tree within 3.0 ns while the registers span the die from a pin
on its south edge.
