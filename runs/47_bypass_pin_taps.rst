Run 47: sign-off of the SRAM test bypass with the data and address bits read at their macro pins
================================================================================================

``make signoff-bypass BYPASS=build/bypass8 BYPASS_SIGNOFF_OUT=build/signoff/trk-bypass-47 THREADS=4`` at dcffda2,
built into its own folder on run 41's release 1.4 build, from the working tree. The ECO stage now reads each data and
address bit on the net at its macro pin, holds that net through every repair, and puts a buf_4 beside the pin where a
new load lies over 150 um away once legalized or where the pin's slew on placement estimates would pass 0.5 ns with
the loads on its net (``doc/plan.rst``, SRAM test bypass). The stage took under a minute:

.. code-block:: text

   bypass: 520 cells and 520 nets added, 1242 nets to route again
   bypass: 9 write enables read at web0 through an inverter
   bypass: 346 data and address bits read at the macro pin, 266 through a buffer (29 of them for the pin's slew alone)
   bypass: 108 cells from the electrical repair, 903 new cells in all
   bypass: 17 cells from repair round 1 on the routes, 72 nets routed again
   bypass: 0 cells from repair round 2 on the routes, 0 nets routed again
   bypass: worst slew at a held macro pin on global-route estimates 0.806 ns (u_engine/u_bank1/u_macro/din0[17])

The last line is the stage's own estimate. Sign-off did not list that pin among its worst slews: its worst macro pin
is ``u_engine/u_bank0/u_macro/addr0[0]`` at 0.681 ns.

Before this stage was committed, a timing-only sign-off (``--only parasitics,electrical,slack``) passed on the same
layout and ``make observability`` passed on it. In the scratch trial that this stage follows, loads were judged where
they started, before legalizing. Two pins were then left over the limit: L1 bank 1's addr0[1] was driven by a nand2_1,
and an XOR that legalizing had moved 100 um from the pin added 0.43 ns to its slew. On that layout sign-off read the
macro pins' slew at 0.72 to 1.36 times the placement estimate, which is where the 0.5 ns bound comes from.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  electrical   28 of 28 items passed
           slew/func/ss_100C_1v60: 0 pins over; worst u_engine/u_bank0/u_macro/addr0[0] 0.6812 ns (at most 0.75)
   PASS  slack        66 of 66 items passed, 546 s
   PASS  gatesim      22 of 22 items passed, 595 s
   PASS  frozen       6 of 6 items passed, 691 s
   PASS  power        6 of 6 items passed, 838 s
   PASS  ir           2 of 2 items passed, 1209 s
   PASS  drc          3 of 3 items passed, 3323 s
   PASS  goals        8 of 8 items passed, 0 s
           cells_added 920 (at most 1000); cells_moved 0 (at most 0); cells_removed 0 (at most 0)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trk-bypass: 31 passed; not applicable: rebuilt, levels, faults

The frozen comparison counted 920 cells added, none moved, removed or resized, and 2,726 nets routed again. The
stage's first incremental global route left 19 gcell edges 23 tracks over their adjusted capacity, all with free
tracks, and detailed routing ended with no violations. The
record compared run 45's rows.

Every own check of ``make bypass-checks`` then passed on this layout with the run's parasitics, the observability
count among them:

.. code-block:: text

   class          cells  cells that
   observed       57759  reach a flop's data input or an output port
   macro front        0  reach SRAM macro pins and nothing observed
   OBSERVABILITY PASS: every cell in front of the SRAM macro pins reaches a flop or output port in capture (release 1.5)
   CAPTURE PASS: 8 patterns on 8 chains
   SCAN DEF PASS: 8 chains, 8597 flops, 6 lockup latches
   SCAN FLUSH PASS: 8 chains
   RESET X PASS: 1191 samples of the outputs, none unknown
   core_clk     7736     11    2.919    3.160    3.289    0.370     3.50     0.60
   result-stream registers 40, core_clk 3.126 to 3.187 ns, window 3.00 to 3.50 ns
   scan_clk     8603      0    2.392    2.557    2.645    0.253     3.00     0.60
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_mode=0, scan_en=0

``make bypass-reports`` on this layout, written to a scratch folder, gives the group ``out of SRAM macros`` 1.581 ns
of setup slack in func at ss_100C_1v60 (``u_ring_l1.bank[0].u_sram/u_macro/dout0[27]`` to ``read_word[27]``). Run 39
gave it 2.160 ns and run 46 1.580 ns. ``make bypass-hold-correlation`` at ff_n40C_1v95:

.. code-block:: text

   func: 11 endpoints, sign-off less flow largest -0.0086 ns (u_correlator/s2_last$_DFF_PN0_/D) mean -0.0031 ns
   capture: 13 endpoints, sign-off less flow largest -0.0215 ns (u_l1_fifo.u_wr_gray_sync3.u_stage0/D) mean -0.0036 ns

Not done: the run was built from the working tree on run 41's build, not from a clean clone; runs 48 and 49 are the
clean rebuild and the release run.
