Run 39: make signoff for release 1.4, recorded
==============================================

``make signoff SIGNOFF_ARGS=--record THREADS=6`` from a clean clone of 8b51a68, with an empty HOME: the RTL of
6d0c515, floorplan F, the capture mode in the constraints and the sign-off configuration, its scenes defined with the
others in every timed stage, the stray core registers moved before the tree and the core delay guard. Every stage was
built from the committed files. The make took 69 minutes, 54 of them in the sign-off command.

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 284 s
   PASS  slack        66 of 66 items passed, 541 s
   PASS  clocks       24 of 24 items passed, 801 s
   PASS  power        6 of 6 items passed, 818 s
   PASS  lvs          11 of 11 items passed, 1912 s
   PASS  drc          3 of 3 items passed, 3246 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks then ran on the finished layout with the run's parasitics. All passed but the cell count, as the pending
list expects:

.. code-block:: text

   CAPTURE PASS: 8 patterns on 8 chains
   SCAN DEF PASS: 8 chains, 8597 flops, 6 lockup latches
   SCAN FLUSH PASS: 8 chains
   RESET X PASS: 1191 samples of the outputs, none unknown
   CLOCKS PASS: mode capture, corner ss_100C_1v60
   scan_clk     8603      0    2.377    2.556    2.645    0.268     3.00     0.60
   GRAY PASS: mode func, corner ss_100C_1v60
   GATING TIMING PASS: mode capture, corner ff_n40C_1v95
   CELL COUNT FAIL: 58962 standard cells in the layout, taps and fill aside, over the limit of 52000

The capture pass of the three stages added 0, 0 and 2 cells, and func setup was the same before and after each pass.
With their parasitics the capture scenes read exactly the shift scenes' slack at every stage.

Capture hold paths by class (``make capture-paths``, sign-off parasitics, worst hold slack in ns, endpoints under
0.3 ns in parentheses). Run 33's layout had no capture repair (run 35):

.. list-table::
   :header-rows: 1

   * - Class, ff_n40C_1v95
     - Run 33
     - Run 39
   * - Into a scan data pin
     - 0.171 (4,593)
     - 0.166 (4,671)
   * - Lockup latches
     - 0.264 (3)
     - 0.267 (4)
   * - From a port
     - 0.217 (39)
     - 0.173 (20)
   * - Between former domains
     - 0.178 (63)
     - 0.088 (57)
   * - Within one domain
     - 0.171 (786)
     - 0.158 (750)
   * - Worst at ss_100C_1v60
     - 0.648
     - 0.478

The worst path between former domains is now an L1 write pointer bit into its first synchronizer stage
(``u_l1_fifo.wr_gray[1]`` to ``u_wr_gray_sync1.u_stage0/D``), 0.088 ns at ff_n40C_1v95. The flow's repair aims 0.1 ns on
its own extraction, which read that path above the margin. It meets the target of no negative slack.

Against run 33:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 33
     - Run 39
   * - Power on the workload, ss (mW)
     - 74.32
     - 74.26
   * - Clock network (mW)
     - 12.38
     - 12.32
   * - Setup func ss, tt, ff (ns)
     - +0.293, +3.852, +4.471
     - +0.674, +3.971, +4.523
   * - Hold func ss, tt, ff (ns)
     - +0.456, +0.232, +0.143
     - +0.455, +0.232, +0.143
   * - Setup shift ss, tt, ff (ns)
     - +16.528, +17.682, +18.133
     - +16.496, +17.650, +18.115
   * - Hold shift ss, tt, ff (ns)
     - +0.646, +0.314, +0.171
     - +0.476, +0.216, +0.087
   * - Setup and hold capture, ss and ff (ns)
     - not timed (run 35 on this layout: as shift)
     - setup +16.496 and +18.115, hold +0.476 and +0.087
   * - core_clk, func, ss (ns)
     - 2.897 to 3.282, skew 0.385
     - 2.903 to 3.268, skew 0.365
   * - Result-stream registers (ns)
     - 3.196 to 3.235
     - 3.126 to 3.177
   * - l1_clk, l5_clk, host_clk, latest (ns)
     - 1.59, 1.64, 1.53
     - 1.59, 1.65, 1.50
   * - scan_clk over four trees, shift and capture, ss (ns)
     - 2.437 to 2.668, skew 0.231
     - 2.377 to 2.645, skew 0.268
   * - Gray spread, launch and capture referred (ns); launch to capture ss, ff (ns)
     - at most 0.10, 0.10; 4.31, 1.59
     - at most 0.16, 0.16; 4.05, 1.50
   * - Hold buffers, func and shift; capture
     - 66; none
     - 31; 2
   * - Clock tree buffers and inverters, four trees
     - 580
     - 425
   * - Setup repair, buffers and rebuilt gates
     - 12,877
     - 12,848
   * - Slew, load, fanout and wire repair, port buffers
     - 823
     - 812
   * - Antenna repeaters, diodes, ties, lockup latches
     - 388
     - 402
   * - Standard cells, taps and fill aside
     - 59,177
     - 58,962
   * - Standard-cell area (um2)
     - 647,048
     - 650,842
   * - Global route overflow, router violations, DRC, LVS
     - 0, 0, clean, clean
     - 0, 0, clean, clean
   * - Static IR drop
     - 0.25%
     - 0.25%

Hold in shift and capture fell from +0.171 to +0.087 ns at ff_n40C_1v95, on the Gray pointer bit above, and we have
not traced why that path lost 0.09 ns. The hold buffers fell from 66 to 31, and setup rose from +0.293 to +0.674 ns.
Nothing failed or went unchecked beyond the listed cell count and the items that the release notes keep open.
