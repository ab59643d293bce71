Run 23: floorplans drawn from the data flow and the clock reach
================================================================

Release 1.1 (run 21) missed scan_clk's 3.0 ns by 0.28 ns on sign-off parasitics, and the clock tree work of runs 12 to
20 had not touched the floorplan. This run draws floorplans from the data flow and from a budget for scan_clk's path,
and judges each at placement and at the clock tree stage on the flow's placement estimates, with a global route on the
tree stage's database for overflow. Every candidate starts from the synthesized netlist of release 1.1 (5b16e9a, the
frozen RTL) in the frozen outline. The candidates were built in working copies of 6a0564f with the changes named
below; the clock tree stage of every row in the table is the one committed in d8aeee6, so that the rows differ only in
floorplan, pins, bounds and placement density. Thread counts were two to eight.

Candidates
----------

- **R**, release 1.1's floorplan: L5 banks 0 to 3 along the north edge, L1 banks 0 and 1 and L5 bank 4 along the south
  edge, the clock pins in a 60 um channel between L1 bank 1 and L5 bank 4, density 0.45.
- **A**, a south gate: L5 bank 4 moves to the south-east corner. The 950 um between it and L1 bank 1 hold no macro,
  and the clock, reset and scan pins sit in the 200 um at the gate's middle, where the logic reaches the south edge.
- **B**, A with the lane pins in the 200 um and the east pins in the 400 um above the band's bottom, level with the
  logic, and density 0.6.
- **C**, B with the context RAMs lowered from the band's middle to 200 um above its bottom, beside the gate, and the two
  lane clocks' registers fenced in a 320 by 220 um exclusive region against the west edge, by their pins.
- **D**, C at density 0.45.
- **F**, C with L1 bank 1 moved from the south row to the west edge, its port 0 facing south across a 340 um channel to
  bank 0's, so that the gate widens to 1,692 um between L1 bank 0 and L5 bank 4 and the clock pins sit near the middle
  of the die's south edge. The lane fence moves to the channel's east end, 380 um from the west edge, and holds the lane
  clock muxes too.

Results
-------

Clock tree stage, after its repairs, placement estimates, late arrival at ss_100C_1v60. scan_clk is the latest register
over the four trees in shift mode; the skew runs from the earliest sink, SRAM clock pins included, to the latest. Setup
is the worst of the functional scene at ss_100C_1v60, the flow's 2.0 ns bound on the Gray pointer bits included.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Standard cells after placement
     - scan_clk, latest tree (ns)
     - core tree in shift mode, latest (ns)
     - Skew (ns)
     - Setup (ns)
     - Global route: usage, overflow, wire length
   * - R
     - 60,812
     - 2.821 (core)
     - 2.821
     - 0.312
     - +0.135
     - 18.2%, 0, 6.18 m
   * - A
     - 60,212
     - 2.677 (L5)
     - 2.657
     - 0.342
     - +0.536
     - 17.8%, 0, 6.06 m
   * - B
     - 58,925
     - 2.809 (core)
     - 2.809
     - 0.429
     - +0.483
     - 16.9%, 0, 5.85 m
   * - C
     - 58,629
     - 2.703 (L5)
     - 2.606
     - 0.369
     - +0.497
     - 16.4%, 0, 5.63 m
   * - D
     - 59,587
     - 2.710 (host)
     - 2.666
     - 0.325
     - +0.482
     - 17.5%, 0, 5.99 m
   * - F
     - 58,184
     - 2.573 (core)
     - 2.573
     - 0.414
     - +0.178
     - 15.6%, 0, 5.39 m

F is the best on scan_clk, cells and wire length, and was taken on through routing and the ECO stage (run 24). Its
setup figure is the flow's own 2.0 ns bound on the L5 write pointer's bits, which run from the lane fence to their first
synchronizer stage; its worst core_clk path had +0.85 ns. The standard-cell counts are after placement and its repair,
before the trees and the later repairs, which added about 3,600 cells in release 1.1.

Reading the candidates
----------------------

- The gate alone (A against R) took 0.16 ns off the core tree, since the clock pins no longer reach the logic through
  the channel past the south row. The core registers' reach from the pins fell from 2.7 mm (99% of them within 2.69 mm
  in R) to about 2.0 mm (99% within 2.02 mm in F).
- Density 0.6 gathered the logic and saved about 1,000 placed cells against 0.45 (C against D), and took 0.06 ns off
  the core tree. On its own, with the context RAMs in the band's middle (B), the logic gathered north of them and the
  core tree was 0.15 ns slower than A's.
- The tree builder's levels vary with small changes of placement: the same floorplan gave core trees 0.16 ns apart at
  their latest register and 0.24 ns at their mean between placements that differed only in the fence's members.
  Smaller differences between rows are not read here as differences of floorplan.
- Against the west edge (C), the fence drew capture and the FIFOs' read sides, which run on core_clk, to the edge, and
  the lane trees' scan_clk lines ran 2.0 to 2.3 mm. At the channel's east end (F) the lines run 1.4 to 1.6 mm and
  capture stays in the body of the logic. The lane pins are then 0.4 to 0.7 mm from their first flops, against 0.8 and 1.35 mm
  in release 1.1.

The scan_clk lines
------------------

The first tree stage builds on the south-gate floorplans, with the release 1.1 stage, put the lane trees 0.4 to 0.7 ns
behind the core tree in shift mode, and the balancing then delayed the core tree to the latest tree's mean. The changes
of d8aeee6 came from these builds, each judged on the same placement:

.. list-table::
   :header-rows: 1

   * - Build (candidate's placement)
     - Core tree, shift, latest (ns)
     - Lane trees, shift, mean (ns)
   * - release 1.1's stage: clkbuf_16 lines at 800 um, balanced to the latest tree (A)
     - 3.046
     - 2.879 to 2.948
   * - balanced to the core tree's mean, delay cells only on the small trees (A)
     - 2.876
     - 2.770 to 2.920
   * - the same, lane fence against the west edge (C)
     - 2.650
     - 3.269 to 3.381
   * - clkinv_16 lines at 400 um, the root an inverter too (C)
     - 2.934
     - 2.997 to 3.096
   * - the root a clkbuf_16 again, whose input loads the scan_clk pin less (C)
     - 2.650
     - 3.034 to 3.137
   * - F's floorplan, with that stage
     - 2.531
     - 2.827 to 2.853
   * - inverters alone in the trees (F)
     - 2.881
     - 2.692 to 3.106
   * - lines of clkinv_16 at 700 um, nearby muxes sharing a line (F)
     - 2.531
     - 2.583 to 2.609
   * - the lane and host muxes at the middle of their registers, the trees joining the fence (F as committed)
     - 2.573
     - 2.339 to 2.555

With the inverter root, the scan_clk pin's driver saw 0.031 pF more and the core mux's input slowed the whole core
tree by 0.29 ns. Inverters alone in the trees made the core tree slower and were not kept. The lane muxes, placed by
the placer beside their pins at a corner of the fence, drove 0.14 pF into their trees; at the middle of their registers
and with the trees' cells inside the fence, the L1 and L5 trees came 0.05 and 0.24 ns earlier.

What was not run
----------------

- The candidates other than F were not routed; their rows are placement estimates and global routes only.
- R, A, B, C and D were not rebuilt with F's lane muxes inside the fence, which only F's floorplan.tcl adds.
- The figures are from the stage's own report after its repairs. A fresh timer session on the same database read the
  latest core register up to 0.15 ns apart from it, either way; that was not traced.
