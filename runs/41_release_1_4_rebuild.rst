Run 41: make signoff for release 1.4 on a new machine, recorded
===============================================================

``make signoff SIGNOFF_ARGS=--record THREADS=6`` from a clean clone of 70b69f0, with an empty HOME, on a machine that
replaced run 39's. The commits after 8b51a68, run 39's commit, change only the run records and the documents generated
from run 39, so every stage saw the same inputs as in run 39. The make took 97 minutes, 74 of them in the sign-off
command, whose drc check alone took 4,405 s against 3,246 s in run 39.

.. code-block:: text

   PASS  slack        66 of 66 items passed, 711 s
   PASS  clocks       24 of 24 items passed, 985 s
   PASS  power        6 of 6 items passed, 1166 s
   PASS  lvs          11 of 11 items passed, 2467 s
   PASS  drc          3 of 3 items passed, 4405 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ``runs/signoff.csv`` that the run wrote is the committed one of run 39, byte for byte. The own checks then ran on
the finished layout with the run's parasitics and printed run 39's figures: all passed but the cell count, as the
pending list expects.

.. code-block:: text

   CAPTURE PASS: 8 patterns on 8 chains
   SCAN DEF PASS: 8 chains, 8597 flops, 6 lockup latches
   SCAN FLUSH PASS: 8 chains
   RESET X PASS: 1191 samples of the outputs, none unknown
   core_clk     7736     11    2.903    3.159    3.268    0.365     3.50     0.60
   result-stream registers 40, core_clk 3.126 to 3.177 ns, window 3.00 to 3.50 ns
   scan_clk     8603      0    2.377    2.556    2.645    0.268     3.00     0.60
   CLOCKS PASS: mode capture, corner ss_100C_1v60
   L1 write  spread 0.159 ns (limit 1.00), launch to capture at most 2.497 ns (limit 10.00)
   GRAY PASS: mode func, corner ss_100C_1v60
   GATING TIMING PASS: mode capture, corner ff_n40C_1v95
   CELL COUNT FAIL: 58962 standard cells in the layout, taps and fill aside, over the limit of 52000

The worst capture hold path between former domains
--------------------------------------------------

Run 39 left the worst capture hold path between former domains at 0.088 ns at ff_n40C_1v95, against run 35's 0.178 ns
on release 1.3's layout. One hold check of that endpoint in capture mode at ff_n40C_1v95, on run 41's finished
database with the sign-off parasitics (``report_checks -path_delay min -format full_clock_expanded``), reads:

.. code-block:: text

   0.902  u_l1_fifo.wr_gray[1]$_DFFE_PP_/CLK        launch, L1 tree leaf, through scan_feed_l1_1 to _4
   1.110  u_l1_fifo.u_wr_gray_sync1.u_stage0/D      clock to Q 0.208 ns, one wire, no logic
   1.027  u_l1_fifo.u_wr_gray_sync1.u_stage0/CLK    capture, core tree leaf clkbuf_leaf_33
   1.023  data required time                        uncertainty 0.050 ns, library hold time -0.055 ns
   0.088  slack (MET)

The Gray bit has no logic between the two flops, so its whole hold margin is the launch flop's clock to Q, less the
amount by which the core tree's leaf reaches the synchronizer later than the L1 tree's leaf reaches the pointer
(0.125 ns here), less the uncertainty. In scan_mode the L1 tree hangs from scan_clk through four inverters of its own
feed and the L1 clock mux, and the core tree from the core clock mux directly, so that difference is the core tree's
depth against the L1 tree's feed. Run 37 rebuilt the core tree with 155 fewer cells, which moved its leaves, and the
difference at this endpoint grew to 0.125 ns. The flow's hold repair aims 0.1 ns above zero on its own extraction,
which read this path above that margin, so no capture buffer went onto it. The L5 pointers' first stages come next at
0.101 ns, with the same shape. Run 33's path was not traced in full, since its build was not kept.

Hand-off
--------

``make handoff HANDOFF_RUN="run 41"`` then packed and checked the files: LEF and GDS on all 147 pins, the timing
models against flat timing, the nine SDCs to 0.0 ps and the scan definition on all eight chains, all passed. The
database, DEF, netlist, LEF, timing models and scan definition have the SHA-256 sums of run 39's; the GDS and the
SPEF files differ, since each carries the date it was written, and the SDCs name the run in their first line.
