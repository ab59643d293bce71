Run 28: clock trees for register gates
======================================

Run 27's register gates made the tree builder deepen the whole core tree. This run tries other trees for them, each
judged at the clock tree stage on placement estimates, late arrival at ss_100C_1v60. scan_clk is the latest register of
the four trees in shift mode, where the macros' gates are shut. Every build had the macro gates of run 27, and was made
in a working copy of d35a0c7 with the changes named, at four to eight threads. In every row but the first the register
groups were split in the RTL into gates of at most 24 flops (``gated_register``, 58 gates), so that each gate drives one
cluster.

.. list-table::
   :header-rows: 1

   * - Build
     - Tree builder's latency (ns), levels
     - Core tree's mean in shift mode (ns)
     - scan_clk, latest (ns)
     - Note
   * - 13 gates, gates cloned by the tree builder
     - 2.69 to 2.85, 8 to 11
     -
     -
     - five copies made; a gate still 1.57 ns before its last register
   * - 58 gates, the tree builder's balancing
     - 2.66 to 2.85, 8 to 10
     - 2.91
     -
     - one or two levels under every gate, even under 16 flops
   * - 58 gates, gated branches left out of the balance (``-no_insertion_delay``)
     - 2.34 to 3.63, 9 to 14
     - 2.55
     -
     - gated branches up to 1.3 ns late
   * - 58 gates as plain sinks, no tree behind them (``-clk_nets`` on the four mux outputs)
     - 2.36 to 2.60, 6 to 9
     - 3.04
     - 3.29
     - gate nets up to 806 um, slews up to 0.95 ns
   * - the 24 ring gates alone, 352 flops, tree builder's balancing
     - 2.67 to 2.85, 8 to 9
     - 2.95
     - 3.17
     -
   * - no register gates
     - 2.42 to 2.57, 6
     - 2.65
     - 2.71
     -
   * - 58 gates held out of the tree like the macro gates, each with a line of inverters from the root to its flops
     - 2.45 to 2.54, 8 to 9
     - 2.66
     - 2.73
     - taken through the whole flow

The last row was the only one with register gates inside the limits on estimates. Its core_clk ran 2.825 to 3.219 ns
with a skew of 0.394 ns, and every enable met setup by 2.7 ns. Through routing it held 62,722 standard cells, 3,336
over release 1.2: 1,056 hold buffers (60 in run 25), 781 more setup buffers and 192 line cells. The gated flops, on lines
of their own, see the clock up to 0.4 ns apart from the neighbours that feed them, and hold repair pays for that.

The placement of these builds moves the core tree by up to 0.2 ns between near-identical netlists (run 23), so the
scan_clk column has noise of that size. Without register gates scan_clk kept 0.29 ns to its limit, and with them
0.27 ns at best before sign-off extraction, which added up to 0.22 ns in run 27. No row kept the cell count.

Release 1.3 therefore gates the SRAM clock pins alone (run 29). The register groups and their 3.6 mW stay open, for a
tree that starts each gated branch early without holding its flops apart from their neighbours.
