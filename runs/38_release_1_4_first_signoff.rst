Run 38: the first clean-clone sign-off of release 1.4
=====================================================

``make signoff SIGNOFF_ARGS=--record THREADS=6`` from a clean clone of d98232a, with an empty HOME. Every stage was
built from the committed files, and the finished DEF is byte for byte run 37's (the third column there). The make took
68 minutes.

.. code-block:: text

   PASS  slack        66 of 66 items passed, 487 s
   PASS  power        6 of 6 items passed, 640 s
   PASS  clocks       24 of 24 items passed, 648 s
   PASS  drc          3 of 3 items passed, 3249 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   CAPTURE PASS: 8 patterns on 8 chains
   SCAN DEF PASS: 8 chains, 8597 flops, 6 lockup latches
   CLOCKS PASS: mode capture, corner ss_100C_1v60
   CELL COUNT FAIL: 59085 standard cells in the layout, taps and fill aside, over the limit of 52000

Every own check passed but the cell count against 52,000, as the pending list expects. Power is 74.27 mW, setup
+0.608 ns (func, ss_100C_1v60) and hold +0.122 ns, which is shift's and capture's alike at ff_n40C_1v95.

Reading the capture pass's reports showed the fault that run 39 mends. The capture scenes were defined after each
stage had read its parasitics, so they were timed without wires: on the same scan_in path at ff_n40C_1v95 the shift
scene put scan_clk at the flop 1.05 ns after its edge and the capture scene 0.70 ns. The capture pass therefore added
16, 0 and 131 buffers in the clock tree, route and ECO stages, 147 in all, where the shift scenes, which time the same
pins, needed none. Defined before the parasitics, the capture scenes read exactly the shift scenes' slack (0.110 and
0.112 ns on the route stage's database, against 0.010 when defined after).

This layout meets every release 1.4 target, but its capture buffers come from a flow fault, so it is recorded and not
released.
