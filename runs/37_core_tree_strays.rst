Run 37: why the core tree grew, and stray registers moved before it
===================================================================

Run 33's core tree held 518 cells against run 25's 350, with the same tree settings. We counted both trees by level
from their clock tree stage databases, and rebuilt the tree alone (each release's stage script up to
``clock_tree_synthesis``, about 2.5 minutes) on variations of each placement.

.. list-table::
   :header-rows: 1

   * - Level
     - Run 25
     - Run 33
   * - 1 to 5
     - 65 clkinv_16
     - 59 clkinv_16
   * - 6, the leaves
     - 265 clkinv_16 and 20 clkinv_8, about 28 sinks each
     - 72 clkinv_16 and 387 clkinv_8, about 16 sinks each
   * - Total
     - 350
     - 518

Both trees have 7,725 sinks in seven levels, and both builds report no dummy loads. The sinks are the same registers
at the same density (8.1 and 8.3 others within 20 um). The difference is three core registers that run 33's placement
left among the host port's flops, east of every other core register by up to 330 um: ``u_engine/p0_wdata[60]``,
``u_host.u_req_sync.u_stage0`` and ``u_stage1``. Run 25 had them near x = 2,075 um with the rest.

.. list-table::
   :header-rows: 1

   * - Tree-only rebuild
     - Core tree cells
   * - run 33 as built, and with ``-no_timing``
     - 518, 518
   * - run 33, the three registers disconnected
     - 367
   * - run 33, the three moved to their run 25 places
     - 353
   * - run 33, three registers from the middle disconnected (two sets)
     - 587, 586
   * - run 25, the three moved to their run 33 places
     - 365

The builder is sensitive: the same three strays cost run 25's placement only 15 cells, and we do not know why
placement moved them. The macro gates, timing-driven choices, delay cells and the later repairs are ruled out, since
the tree-only rebuild reproduces 518 without any of them.

The clock tree stage now moves every core register with at most three others within 100 um onto the nearest register
that has company, before the tree (d98232a). Full layouts from run 33's placement with the capture repair of run 36,
own clock check on the sign-off parasitics (``signoff run --only slack,clocks,electrical``, which passed for both):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 36 (no move)
     - Strays moved
     - Strays moved, delay guard
   * - Clock tree cells, four trees (core alone)
     - 580 (518)
     - 425 (363)
     - 425 (363)
   * - Layout standard cells
     - 59,246
     - 59,073
     - 59,085
   * - Standard-cell area (um2)
     - 647,620
     - 651,072
     - 651,273
   * - core_clk, ss_100C_1v60 (ns)
     - 2.902 to 3.277
     - 3.095 to 3.449
     - 2.916 to 3.275
   * - Result-stream registers (ns)
     - 3.205 to 3.244
     - 3.322 to 3.370
     - 3.135 to 3.189
   * - scan_clk, shift and capture (ns)
     - 2.441 to 2.670, skew 0.229
     - 2.374 to 2.645, skew 0.271
     - 2.366 to 2.647, skew 0.281

With the strays gone the tree came faster, so the delay ahead of the core mux had a wider gap to fill: 0.760 ns
against 0.715. The step took a clkdlybuf4s50 for it, whose delay into the mux runs above the table's 0.78 ns, and the
earliest result-stream register ended 0.108 ns past its aim. core_clk then met its 3.5 ns by 0.051 ns only. A delay
cell that overshoots by more than half the tolerance is now taken down one size (the third column): the s50 became an
s25, a clkbuf_2 followed, and the register ended 0.098 ns short of its aim.

The fix saves 161 cells and keeps every clock target with run 36's margins. It saves no power: the tree's power on
placement estimates stays at 6.74 mW (6.71 mW for run 25's 350-cell tree), and cell area rises by 3,650 um2, since
the leaves are larger.
