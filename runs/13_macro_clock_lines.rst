Run 13: make signoff with the macro clock lines
================================================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of 17b0035, at eight threads: the RTL of 02dc0a2, the macro
clock lines of run 12, the mux2_8 core mux and scan_clk's buf_4 into it. It decided the last flow changes (ff74ce8).

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 483 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst u_ring_l1.bank[0].u_sram/u_macro/addr0[7] 0.7899 ns (at most 0.75)
   PASS  slack        48 of 48 items passed, 487 s
   FAIL  clocks       17 of 19 items passed, 672 s
           fail slew/func/tt_025C_1v80: 160.96 ps (at most 150), u_ring_l5.bank[0].read_word[11]$_DFFE_PP_/CLK; 27 of 8603 pins over
   PASS  lvs          11 of 11 items passed, 1904 s
   PASS  drc          3 of 3 items passed, 3373 s
   SIGNOFF FAIL trk (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, DRC and LVS among them, with setup +1.159 ns and hold +0.109 ns. The own checks on its
parasitics at ss_100C_1v60:

.. code-block:: text

   clock       sinks macros   min_ns  mean_ns   max_ns  skew_ns limit_ns skew_lim
   core_clk     7743     18    2.713    3.103    3.261    0.548     3.50     0.60
   scan_clk     8621     18    2.780    3.157    3.328    0.548     3.00     0.60
   FAIL scan_clk insertion delay 3.328 ns at u_engine/p0_wdata[46]$_DFF_P_/CLK is over the limit of 3.00 ns

core_clk now meets its 3.5 ns limit with 0.24 ns to spare, where run 11 missed it by 0.34 ns, and scan_clk's skew is
within 0.6 ns; scan_clk's insertion is 0.64 ns lower than in run 11 and still 0.33 ns over. The scan flush, the reset
check and the Gray pointers passed (spread at most 0.26 ns at L1's write pointer).

The two sign-off failures came from the layout, not from the trees' latency: the tree builder's 0.25 ns slew aim at
ss left some register clock pins at 161 ps at typical, and the flow's repairs had met the 0.75 ns slew limit on an SRAM
address pin that sign-off's parasitics read 5% over. ff74ce8 answers both (a 0.20 ns aim, no clock cells of sizes 1
and 2, a 15% slew margin on repairs, and a repair of the scan_en and scan_mode trees on extracted wires in the ECO
stage); on its build the electrical, slack and clocks checks passed with ``--only``. Run 14 is the full run.
