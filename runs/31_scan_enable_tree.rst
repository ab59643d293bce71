Run 31: the scan enable tree rebuilt
====================================

Run 30 held 112 standard cells over release 1.2, and 761 of its cells were scan_en's buffers and inverters: chains
that placement's repair grew along long wires, 10 to 15 levels deep with 8 to 15 scan enable pins at each end. This
build rebuilds that tree at the clock tree stage, from the 8,597 pins up: the pins are split by location into clusters
of at most 24 (the fanout limit), each driven by a buf_8 at its middle, and the buf_8s into clusters of 24 under
buf_16s, until one buffer takes the port. The test control trees' repair then buffers the longest of those nets.
Otherwise it is run 30, with the stages up to placement taken over unchanged, at six threads.

.. code-block:: text

   cts: scan_en's 761 buffers and inverters replaced by 375 buffers in 3 levels
   [INFO RSZ-0038] Inserted 96 buffers in 27 nets.
   cts: 482 buffers of the scan_en and scan_mode trees kept
   CELL COUNT FAIL: 59135 standard cells in the layout, taps and fill aside, over the limit of 52000

The layout holds 59,135 standard cells, 251 under release 1.2's 59,386. After the ECO, on the flow's extraction,
setup is +0.287 ns and hold +0.150 ns, and no slew, capacitance or antenna violation is left. The own checks on the
flow's estimates: scan_clk 2.342 to 2.576 ns over the four trees in shift mode, core_clk 2.804 to 3.167 ns, and
every macro gate's enable meets setup by 3.174 ns and hold by 4.079 ns at ss_100C_1v60 and by 8.745 and 1.512 ns at
ff_n40C_1v95. In shift mode the enables are held constant and have no path to time.

The placement and clock trees are run 30's, so this is the layout that release 1.3 rebuilds from a clean clone
(run 32).
