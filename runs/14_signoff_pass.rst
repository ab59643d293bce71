Run 14: make signoff, recorded
==============================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of ff74ce8, at eight threads, on the frozen RTL (02dc0a2).
The tree and repair changes of run 13's answer are in it. ad27d77, which only moves the clock tree stage's choice of
delay cells into one procedure, gives the same clock tree stage DEF at eight threads.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 572 s
   PASS  slack        48 of 48 items passed, 578 s
   PASS  clocks       19 of 19 items passed, 793 s
   PASS  lvs          11 of 11 items passed, 2094 s
   PASS  drc          3 of 3 items passed, 3623 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_rotation_2ms_cycles=18788 bench_rotation_qms_cycles=2668 synth_cells=46223 die_area_um2=6.3931e+06
     core_area_um2=6.1969e+06 cell_area_um2=6.7359e+05 wire_length_um=4.8512e+06 power_mw=115.08 period_ns=12.219
     setup_slack_ns=0.88338 hold_slack_ns=0.1134 timed_endpoints=45687 exceptions=24 excepted_endpoints=730
     max_delays_ns=16
   SIGNOFF PASS trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Clock slew at registers at typical is 112.4 ps (run 13: 161 ps), static IR drop 0.36%. The own checks then ran on
the finished layout with the run's parasitics: the scan flush passed on all eight chains (1,074 to 1,075 flops), the
reset check on the RTL and the synthesized netlist, and the Gray pointers at both corners (spread at most 0.244 ns,
launch to capture at most 4.288 ns at ss_100C_1v60). The clock check:

.. code-block:: text

   clock       sinks macros   min_ns  mean_ns   max_ns  skew_ns limit_ns skew_lim
   core_clk     7743     18    2.928    3.262    3.328    0.400     3.50     0.60
   host_clk       84      0    1.358    1.408    1.414    0.056     3.00     0.60
   l1_clk        397      0    1.844    1.960    1.966    0.122     3.00     0.60
   l5_clk        397      0    1.974    2.034    2.046    0.072     3.00     0.60
   CLOCKS PASS: mode func, corner ss_100C_1v60
   scan_clk     8621     18    2.994    3.313    3.396    0.401     3.00     0.60
   FAIL scan_clk insertion delay 3.396 ns at u_capture/since_l1_epoch[3]$_DFFE_PN1P_/CLK is over the limit of 3.00 ns
   CLOCKS FAIL: mode shift, corner ss_100C_1v60, 1 violations

Both modes pass at ff_n40C_1v95 (core_clk at most 1.279 ns, scan_clk at most 1.304 ns). The result-stream
registers see core_clk 3.199 to 3.307 ns at ss_100C_1v60, inside the 3.0 to 3.5 ns that the neighbours' trees ask
for. Against run 13 the 0.20 ns slew aim cost 0.07 ns on scan_clk (3.328 to 3.396 ns) and cleared the typical slew
check. scan_clk's insertion is the one miss left; it stands in ``signoff/pending``.
