Run 36: the layout with capture hold repair, from run 33's placement
====================================================================

The clock tree, route, ECO, finish and views stages of c44d653, at ``THREADS=6``, from copies of run 33's synthesis,
floorplan, scan, power grid and placement stages, which that commit leaves unchanged. Then ``signoff run
signoff/trk.toml`` on the build, without ``--record``, and ``make cell-count`` and ``make clock-trees`` on the sign-off
parasitics.

Each stage that repairs hold now adds the capture scenes after the func and shift repair and repairs hold again. The
stages' own reports, on the stage's parasitics:

.. list-table::
   :header-rows: 1

   * - Stage
     - Capture hold at ff before, after (ns)
     - Worst class before
     - Cells added
     - func setup before, after (ns)
   * - clock tree (placement estimates)
     - -0.047, -0.017 (+0.105 at the end of the stage)
     - ports: l1_data into their first flops, host_rst_n into its synchronizer (-0.081 at ss)
     - 43
     - +0.061, +0.061
   * - global route
     - -0.019, -0.019
     - scan_in[6] into a scan data pin (left, since padding it would take setup slack that setup repair could not win
       back)
     - 9
     - +0.239, +0.239
   * - ECO (extracted)
     - +0.038, +0.122
     - the same scan_in[6] path
     - 88
     - +0.297, +0.297

The ECO stage pads every capture path under the 0.1 ns hold margin, which is why it adds the most. func setup is the
same to the picosecond before and after each capture pass.

.. code-block:: text

   FAIL  record       15 of 17 items passed, 0 s
           fail exceptions: 26, recorded as 24 (within 0.02)
           fail timed_endpoints: 65422, recorded as 45082 (within 902)
   SIGNOFF FAIL trk (not signed off): 28 passed; failed: record

Every other check passed, DRC and LVS among them. The record fails because run 33's figures were written before the
capture mode existed: its two case analyses add the exceptions, and its paths the endpoints. Power is 74.32 mW, setup
+0.383 ns (func, ss_100C_1v60) and hold +0.137 ns (ff_n40C_1v95, shift and capture alike). Capture hold is +0.137 ns at
ff_n40C_1v95 and +0.712 ns at ss_100C_1v60.

The layout holds 59,246 standard cells, 140 of them capture hold buffers. The other hold buffers fell from 66 to 38,
since the capture pass pads some paths that the func and shift repair of later stages would have taken. The own
clock check passed in all three modes: core_clk 2.902 to 3.277 ns, result-stream registers 3.205 to 3.244 ns,
scan_clk 2.441 to 2.670 ns (skew 0.229) in both test modes. The four clock trees held 580 cells, 518 of them in the core tree (run 37).
