Run 27: clock gates on the macros and on 13 register groups
============================================================

The first build of the power work. The RTL of release 1.2 with ring port 1 tied low, a clock gate (sdlclkp_2) on each
of the 11 clocked SRAM pins, and 13 more gates on register groups that share a load enable: the context engine's
channel copy (398 bits), the correlator's visit results (336) and prompt middle sum (48), the NCO's rate multiples
(99), each ring macro's read word (32) and each ring's word pair (64). The clock tree stage held the macro gates out of
the tree and placed them at the root end of their lines. The register gates stayed in the core tree, which the tree
builder built with its own balancing. ``make views THREADS=8`` in a working copy of d35a0c7 with these changes, then
``signoff run --only power,clocks`` on its layout and the own clock check on that run's parasitics.

Synthesis, asked first to infer gates itself, added none: with every register kept with its enable, it counted no
enable as gateable (SEQ-011, 0 gates), and without ``set_keep_registers`` it removed 275 constant registers and still
found every enable late or untimed.

.. code-block:: text

   PASS  power        6 of 6 items passed, 515 s
   PASS  clocks       19 of 19 items passed, 600 s
   figures: power_mw=70.138

   clock       sinks macros   min_ns  mean_ns   max_ns  skew_ns limit_ns skew_lim
   scan_clk     8603      0    3.168    3.303    3.480    0.312     3.00     0.60
   FAIL scan_clk insertion delay 3.480 ns at u_correlator/mid_work_i[18]$_DFF_P_/CLK is over the limit of 3.00 ns
   core_clk     7736     11    3.027    3.389    3.567    0.539     3.50     0.60
   FAIL core_clk insertion delay 3.567 ns at u_correlator/mid_work_i[18]$_DFF_P_/CLK is over the limit of 3.50 ns

Power fell from 114.07 to 70.14 mW. The macros' models fell from 38.07 to 0.61 mW, the flops from 24.05 to 20.49 mW
and the clock trees from 14.59 to 11.71 mW. But the tree builder balanced every branch to the gated ones. Below a gate
it put two levels of buffers for groups spread over several hundred um, and it deepened the whole core tree from 7 to 9
to 11 levels (2.90 to 3.07 ns at the tree stage, against 2.21 to 2.39 ns in run 24). scan_clk and core_clk broke their
limits. The layout held 60,317 standard cells, over release 1.2's 59,386.

Run 28 looks for a tree that carries register gates within the limits.
