Run 30: setup repair at the clock tree stage only where a path misses its margin
=================================================================================

Run 29's clock tree stage began with every path above the 0.05 ns margin and still rebuilt and buffered some 2,100
cells. This build repairs setup at that stage only where a path misses the margin, and otherwise is run 29: its stages
up to placement were taken over unchanged (the same files at the same six threads give the same database), and
``make views THREADS=6`` in a working copy of 6d0c515 built the rest.

The stage began at +0.061 ns on placement estimates, so it resized and buffered nothing for setup, and routing's own
repair ended at +0.269 ns before the ECO. The tree reads as run 29's, scan_clk 2.346 to 2.547 ns and core_clk 2.803 to
3.114 ns on placement estimates.

.. list-table::
   :header-rows: 1

   * - Cells by class
     - Run 25
     - Run 29
     - Run 30
   * - Logic from synthesis
     - 43,973
     - 42,973
     - 43,999
   * - Clock tree buffers and inverters
     - 419
     - 580
     - 580
   * - Macro clock lines
     - 94
     - 54
     - 54
   * - Setup repair buffers
     - 11,459
     - 11,765
     - 11,514
   * - Setup repair, gates rebuilt or cloned
     - 2,054
     - 3,645
     - 2,091
   * - Slew, load, fanout and wire repair
     - 873
     - 826
     - 672
   * - Antenna repeaters, load gates and diodes
     - 229
     - 289
     - 309
   * - Standard cells, taps and fill aside
     - 59,386
     - 60,392
     - 59,498

The layout is still 112 cells over release 1.2. The core tree holds 518 buffers against run 25's 350: with the same
limits and sinks, this placement gave the tree builder leaf clusters of 13 to 18 registers against 20 to 35. A limit of
32 or 40 sinks a cluster, or of 150 or 300 um a cluster's span, gave 529 to 542 (not taken). Placing the macro gates
beside the macros instead of at the root saved 48 cells, but the lines would then run in every cycle, about 1.5 mW
(not taken). The scan enable tree is
the larger cause: placement's repair built it as chains along long wires, 761 buffers and inverters with 8 to 15 flops
each. Run 31 rebuilds it as a tree.
