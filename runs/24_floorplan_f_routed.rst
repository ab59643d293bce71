Run 24: floorplan F through routing and the ECO stage
=====================================================

Floorplan F of run 23, with the clock tree stage of d8aeee6 and the result-stream aim of 77218e4, built from those
commits' files through the ECO stage at eight threads. Synthesis was taken from run 21's build, whose inputs did not
change. Figures are the flow's own: placement estimates at the clock tree stage, the flow's extraction after routing and
after the ECO stage, ss_100C_1v60 for setup and insertion, ff_n40C_1v95 for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 21's build)
     - Floorplan F
   * - Standard cells after placement, taps aside
     - 60,812
     - 58,184
   * - Standard cells after the ECO stage, taps aside
     - 64,388 (layout)
     - 59,386
   * - Global route: track usage, overflow
     - 18.3%, 0
     - 15.6%, 0
   * - Routed wire length
     - 4.83 m
     - 4.13 m
   * - Detailed route violations
     - 0
     - 0
   * - scan_clk over the four trees, shift, after the ECO stage (ns)
     - 2.706 to 3.046, skew 0.340
     - 2.222 to 2.612, skew 0.390
   * - scan_clk at the clock tree stage, placement estimates (ns)
     - 2.605 to 2.985
     - 2.158 to 2.573
   * - core_clk, func, after the ECO stage (ns)
     - 2.786 to 3.126
     - 2.808 to 3.198
   * - l1_clk, l5_clk, host_clk latest, func, after the ECO stage (ns)
     - 1.65, 1.97, 1.24
     - 1.63, 1.69, 1.43
   * - Worst setup, func, ss_100C_1v60, after the ECO stage (ns)
     - +0.172
     - +0.182 (the flow's Gray bound; core_clk +0.93)
   * - Worst hold, ff_n40C_1v95, after the ECO stage (ns)
     - +0.105
     - +0.137

The clock figures count registers, latches and SRAM clock pins behind each domain's mux, as the flow's report does.
The routed tree read 0.04 ns later than its placement estimates at the latest register; release 1.1's read 0.06 ns
later here, and 0.29 ns later on sign-off parasitics (run 21). The worst setup path is the flow's own 2.0 ns bound on
an L1 read pointer bit, which runs from the FIFO's read side to the lane fence; sign-off does not apply that bound.

What was not run
----------------

- No sign-off command on this build. Run 25 rebuilt the same commit from a clean clone and ran it.
