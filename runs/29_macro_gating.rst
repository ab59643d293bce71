Run 29: clock gates on the macros alone
=======================================

Run 28 left the register groups ungated. This build keeps run 27's macro work and nothing else: ring port 1 tied low,
and a clock gate on each of the 11 clocked SRAM pins, placed at the root end of the pin's line. ``make views THREADS=6``
in a working copy of d35a0c7 with these changes, then ``signoff run --only parasitics,power,slack,clocks`` on its
layout and the own clock check on that run's parasitics.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 422 s
   PASS  slack        45 of 45 items passed, 423 s
   PASS  power        6 of 6 items passed, 532 s
   PASS  clocks       19 of 19 items passed, 658 s
   figures: power_mw=74.395 period_ns=12.219 setup_slack_ns=0.6671 hold_slack_ns=0.11746

   clock       sinks macros   min_ns  mean_ns   max_ns  skew_ns limit_ns skew_lim
   scan_clk     8603      0    2.429    2.609    2.719    0.290     3.00     0.60
     static  18 macro clock pins see no clock
   core_clk     7736     11    2.882    3.222    3.328    0.446     3.50     0.60
     static  7 macro clock pins see no clock

Power at ss_100C_1v60, in mW:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 25
     - Run 29
   * - SRAM models (nine macros)
     - 38.07
     - 0.61
   * - Flops
     - 24.05
     - 24.05
   * - Clock trees, lines and feeds
     - 14.59
     - 12.46
   * - Clock gates
     -
     - 0.02
   * - Other logic
     - 1.35
     - 1.25
   * - Macro allowance, 4.0 mW a macro
     - 36.00
     - 36.00
   * - Total (power_mw)
     - 114.07
     - 74.40

An L1 ring's model now draws 0.116 mW, an L5 ring's 0.069 mW and a context RAM's 0.017 mW, against 4.52 and 3.14 mW.
scan_clk gained 0.06 ns of room (2.72 against 2.78 ns), since ring port 1's lines, the latest sinks of run 25, are gone.

The layout held 60,392 standard cells, 1,006 over release 1.2's 59,386. The placement stage was within 94 of run 25's,
and the difference came from the clock tree stage's setup repair. It started with every path above its 0.05 ns margin
(+0.066 ns) and still resized 13,430 cells, buffered 526 and rebuilt some 1,600 gates, where run 25's stage, which
began at -0.119 ns, took back its buffering and rebuilding. The clock tree stage now repairs setup only where a path
misses the margin (run 30).
