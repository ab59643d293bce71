Run 15: where scan_clk's insertion delay goes
=============================================

Run 14 left scan_clk at 3.396 ns over the four trees in shift mode at ss_100C_1v60, against 3.0 ns. This run takes
that path apart on run 14's routed database with its sign-off parasitics, tries two structures other than the single
mux at the root ahead of one balanced tree, and keeps what the breakdown justified. The builds were taken to the ECO stage at eight threads and
judged on the clock tree stage's placement estimates and on the flow's extraction after the ECO stage, which reads
about 0.2 ns under sign-off on this tree.

Stage by stage
--------------

The latest register, ``u_capture/since_l1_epoch[3]``, sits at (3,001, 1,053) um, 2.5 mm from the scan_clk pin at the
south edge. Its clock path on run 14's sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - At (um)
     - Fanout
     - Delay with wire (ns)
     - Arrival (ns)
   * - driver outside the pin (set_driving_cell)
     - buf_2
     - 
     - 2
     - 0.086
     - 0.086
   * - scan feed into the core mux
     - buf_4
     - 1586, 19
     - 1
     - 0.240
     - 0.327
   * - core mux
     - mux2_8
     - 1528, 22
     - 1
     - 0.374
     - 0.700
   * - tree root, 1.37 mm to the sinks' centre
     - clkinv_16
     - 1530, 27
     - 2
     - 0.402
     - 1.103
   * - level 1
     - clkinv_16
     - 2265, 664
     - 2
     - 0.306
     - 1.408
   * - level 2
     - clkinv_16
     - 2421, 675
     - 5
     - 0.489
     - 1.898
   * - level 3
     - buf_12
     - 2825, 748
     - 1
     - 0.493
     - 2.390
   * - level 4
     - clkinv_16
     - 2920, 775
     - 5
     - 0.303
     - 2.693
   * - level 5
     - clkinv_16
     - 2959, 1042
     - 12
     - 0.440
     - 3.134
   * - leaf
     - clkinv_8
     - 3001, 1053
     - 16
     - 0.262
     - 3.396

The tree builder starts its H-tree at the centre of the sinks' box, so the root's single 1.37 mm wire and
level 1 are one trunk for every register, and the lower levels fan out to 7,743 of them. The path runs straight from
the pin to the register, with no detour, at about 1 ns a millimetre, since each level drives long wire and several
cells with slews of 0.35 to 0.4 ns. Before the tree's root, scan_clk spent 0.70 ns, 0.086 ns of it in the driver that
the constraints put outside the pin.

Causes checked
--------------

- Root position. Over the core registers' placement, the largest Manhattan distance from the present pin is 2,709 um;
  from the south edge east of the L5 bank at x = 2,360 um it is 2,783 um, from the east edge at y = 800 um 2,720 um,
  and from any point of the north edge over 3,000 um. No point of the boundary shortens the reach, because the
  registers span 735 to 3,039 um across and 19 to 1,556 um up, where the macros they serve stand.
- Scan_clk through core_clk's trunk. Tried as below: a copy of the mux at each of the tree's fourth-level cells, fed
  by its own line of inverters from the pin. A trunk of separate lines to groups of registers, each with a local tree,
  was tried as well.
- Register spread. The registers lie around the nine SRAMs that they serve, four of which span the north edge, and
  moving them closer would need a new macro placement, which we did not try.
- Clock gates. The layout has no clock gate cell, so none sits in the tree.

Mux copies below the trunk
--------------------------

After the tree was built, the core mux left the root for the inputs of the ten level-3 cells, one copy each (mux2_4),
and the root took core_clk from its port. Each copy took scan_clk from the pin over an inverter line of 800 um stages
with the polarity of the tree at that point, padded until every copy saw scan_clk equally far behind core_clk. The
macro lines got a copy of their own.

.. list-table:: ss_100C_1v60, latest arrival (ns)
   :header-rows: 1

   * - Build
     - core_clk, placement estimates
     - scan_clk, placement estimates
     - core_clk, extracted
     - scan_clk, extracted
     - scan_clk skew, extracted
   * - run 14 (ff74ce8)
     - 3.050
     - 3.124
     - 3.126
     - 3.197
     - 0.320
   * - mux copies below the trunk
     - 3.302
     - 3.612
     - 3.372
     - 3.708
     - 0.885

The lines reached the level-3 cells 0.34 to 0.43 ns later than core_clk did through the trunk, because the farthest of
those cells lies 2.1 mm from the pin by either route and the lines run no faster than the trunk does. Padding the
others to the slowest put every register later, and the copies driving level-3 buffers were slower than the mux2_8
at the root had been. Core_clk's skew also rose to 0.79 ns. The attempt was dropped.

A trunk of separate lines
-------------------------

The third structure left the tree builder only the local trees. The core registers were split by place into 16
groups of 287 to 797 (k-means), and a clkbuf_16 beside the mux drove one line of inverters to each group's centre,
600 um a stage at most, its last inverter driving the group's tap net; the tree builder then built a tree below each
tap (``clock_tree_synthesis -clk_nets``), and delay cells ahead of each tap brought the groups' mean arrivals within
0.06 ns of the latest.

.. list-table:: ss_100C_1v60, latest arrival (ns)
   :header-rows: 1

   * - Build
     - core_clk, placement estimates
     - scan_clk, placement estimates
     - core_clk, extracted
     - scan_clk, extracted
     - scan_clk skew, extracted
   * - scan_clk straight into the mux (below)
     - 3.050
     - 3.030
     - 3.139
     - 3.062
     - 0.294
   * - trunk of 16 lines
     - 3.472
     - 3.401
     - 3.485
     - 3.410
     - 0.336

Before any delay cell, the groups' mean arrivals spread from 2.28 to 3.15 ns on placement estimates, so the farthest
group alone was as late as the tree builder's whole tree. The buffer at the root took 0.67 ns into its 17 loads, the
lines' first inverters 0.39 ns into up to 550 um of wire, and each local tree three levels. A line is faster than the
H-tree's levels only where it drives nothing but the next inverter, and the root, which must drive every line, gives
that back. The attempt was dropped.

What was kept
-------------

The buf_4 between the scan_clk pin and the core mux drove a few microns of wire and cost 0.24 ns. The pin now drives
the core mux and the other trees' feed buffer directly (dd92a3b):

.. list-table:: ss_100C_1v60, flow's extraction after the ECO stage
   :header-rows: 1

   * - Build
     - core_clk latest (ns)
     - scan_clk latest, four trees (ns)
     - scan_clk skew (ns)
     - setup, func (ns)
   * - run 14 (ff74ce8)
     - 3.126
     - 3.197
     - 0.320
     - +0.859
   * - scan_clk straight into the mux
     - 3.139
     - 3.062
     - 0.294
     - +0.553

The L5 tree is now the latest in shift mode (3.035 ns), since its feed was padded one delay cell past the core tree's
mean. On the run 14 offset from this extraction to sign-off, scan_clk should land near 3.26 ns, still over 3.0 ns.

Placement's kept buffers
------------------------

The cell count by class (run 16) shows 13,439 setup repair buffers, which the timing-driven global placement inserts
while the cells are still heaped and keeps. A build that kept none of them (``-keep_resize_below_overflow 0``) did not
save cells: the repair after placement then inserted 8,817 buffers and resized 26,186 cells, the placed design held
108,347 instances against 108,458, and setup at placement fell from +1.205 to +0.542 ns. The buffers answer the
slow-corner period and stay.
