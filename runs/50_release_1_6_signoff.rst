Run 50: make signoff for release 1.6, recorded
==============================================

``make signoff SIGNOFF_ARGS=--record THREADS=6`` from a clean clone of 4bc7dfa inside the project's folder, with an
empty HOME and the build folder linked to a new folder under /var/cache. The make took 68 minutes: about 15 for the
flow from synthesis to the views, then the sign-off command and the own checks. The RTL holds the core reset fixes and the
SRAM test bypass, so this is a new layout from synthesis on, with no ECO on an earlier database.

What led here
-------------

The RTL with the two core reset fixes (612ee52) was first taken through the release 1.5 flow, release 1.4's stages
and then the bypass ECO, in three clones and the working tree:

- The clock tree stage stopped at once: placement repair had put a clkbuf_2 on scan_en, and the scan enable tree's
  walk from the port knew only buf and inv cells (b020aa6 takes clock buffers and inverters too).
- The ECO stage's constant net check then stopped the flow: the fanout limit had grown 41 buffers and inverters
  behind the tie that feeds 234 constant bits of the multiplier, and after routing two of their nets slewed at 0.67
  and 0.83 ns against the check's bound of 0.6375 ns. Placement now gives each group of at most 16 such loads a tie
  of its own (787c892): 58 cells gave way to 19 ties, and the check passed with setup +0.440 ns.
- On that base the bypass ECO stage added 1,029 cells (564 from the patched synthesis, 9 write-enable inverters, 292
  pin taps, 136 and 28 repair buffers) against its goal of at most 1,000, where release 1.5 had added 920. Its held
  macro pin nets also read up to 0.877 ns on the global-route estimates (0.806 in release 1.5).

Since the fixes needed a new layout anyway, the bypass went into the RTL (3f282f8) and the ECO's make fragments out of
the build (4bc7dfa). This run is the first full build of that RTL from a clean clone.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 230 s
   PASS  gatesim      22 of 22 items passed, 420 s
   PASS  electrical   28 of 28 items passed, 426 s
   PASS  slack        66 of 66 items passed, 431 s
   PASS  power        6 of 6 items passed, 582 s
   PASS  ir           2 of 2 items passed, 776 s
   PASS  lvs          11 of 11 items passed, 1768 s
   PASS  drc          3 of 3 items passed, 3088 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks
----------

.. code-block:: text

   CLOCKS PASS: mode func, corner ss_100C_1v60       (and func ff, shift and capture at ss and ff)
   GRAY PASS: mode func, corner ss_100C_1v60         (and ff)
   GATING PASS
   GATING TIMING PASS: mode func, corner ss_100C_1v60  (and the other five)
   SCAN FLUSH PASS: 8 chains
   RESET X PASS: 1191 samples of the outputs, none unknown
   CAPTURE PASS: 8 patterns on 8 chains
   SCAN DEF PASS: 8 chains, 8605 flops, 6 lockup latches
   CELL COUNT FAIL: 61232 standard cells in the layout, taps and fill aside, over the limit of 52000
   OBSERVABILITY FAIL: 465 cells in front of the SRAM macro pins reach no flop or output port in capture (release 1.6)

The capture simulation compared every flop after every capture with none unknown, so no pattern needs a mask. Two own
checks failed:

- The cell count, which fails on every layout since release 1.1 and is listed in ``signoff/pending``.
- Observability. 465 cells stand between the point where a wrapper's bypass reads a write data or address bit and
  the macro pin: 325 buffers and inverters of placement's repair, 25 slew buffers and 114 inverters and buffers of
  synthesis, on branches of the write data and address fanout that reach a macro pin alone. Most of them stand in front of the L5 rings (216 before bank 4, 150 before bank 3). Release 1.5
  had none, because its ECO read each bit on the net at the pin and held that net.

A trial in the working tree held every net into a macro's data and address pins from global placement on, so that no
repair could give a pin a branch of its own. The count fell to 15 at placement, but the ring write data nets, each
one net across five macros up to 2 mm apart, then slewed at up to 4.62 ns (``u_ring_l5.bank[4].u_sram/u_macro/din0[27]``)
against 0.75 ns after routing, so it was not kept.

Against run 48
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 48 (release 1.5)
     - Run 50 (release 1.6)
   * - Flops masked in capture
     - none
     - none
   * - Cells in front of the macro pins that reach no flop in capture
     - none
     - 465
   * - Standard cells in the layout, taps and fill aside
     - 59,898
     - 61,232
   * - Cells synthesized
     - 46,335 (release 1.4), 46,964 with the bypass's patch
     - 46,870
   * - Read path out of the macros, setup at func ss_100C_1v60 (ns)
     - 1.581
     - 1.207
   * - Setup func ss, tt, ff (ns)
     - +0.679, +3.721, +4.399
     - +0.761, +3.462, +4.226
   * - Hold func ss, tt, ff (ns)
     - +0.455, +0.232, +0.143
     - +0.410, +0.213, +0.133
   * - Setup shift and capture ss, tt, ff (ns)
     - +16.492, +17.648, +18.113
     - +16.580, +17.713, +18.148
   * - Hold shift and capture ss, tt, ff (ns)
     - +0.477, +0.216, +0.088
     - +0.618, +0.229, +0.107
   * - core_clk, func, ss (ns)
     - 2.919 to 3.289, skew 0.370
     - 2.947 to 3.406, skew 0.458
   * - Result-stream registers (ns)
     - 3.126 to 3.187
     - 3.188 to 3.211
   * - l1_clk, l5_clk, host_clk, ss (ns)
     - at most 1.593, 1.651, 1.518; skew at most 0.127
     - at most 1.695, 1.703, 1.499; skew at most 0.125
   * - scan_clk, shift and capture, ss (ns)
     - 2.392 to 2.645, skew 0.253
     - 2.456 to 2.867, skew 0.411
   * - Gray spread, launch and capture referred, ss (ns)
     - at most 0.156 and 0.154
     - at most 0.188 and 0.188
   * - Gray launch to capture, ss and ff (ns)
     - 4.056 and 1.506
     - 4.175 and 1.514
   * - Clock gate enables, func, setup ss and hold ff (ns)
     - 2.648 and 1.500
     - 1.716 and 1.223
   * - Power on the workload, ss (mW)
     - 74.31
     - 74.24 (macros 36.61, clock network 12.22, flops 24.06, other logic 1.34)
   * - Scan chains
     - 8 of 1,074 to 1,075
     - 8 of 1,075 to 1,076, 8,605 flops
   * - Router violations, DRC, LVS, static IR drop
     - 0, clean, clean, 0.25%
     - 0, clean, clean, 0.25%
   * - Rotation, 2 ms and 0.25 ms (cycles)
     - 18,788 and 2,668
     - 18,788 and 2,668

The eight new flops are the host port's req_live and req_dropped and the engine's type_write and type_write_ch.
The read path out of the macros, through the bypass's a22o, keeps 1.207 ns of slack. The clock gate enables lost
0.93 ns of setup against release 1.5 and keep 1.716 ns.

Hand-off and generated documents
--------------------------------

``make gray-report timing-summary integration-tables pictures layout-picture REPORT_RUN="run 50"`` and ``make handoff
HANDOFF_RUN="run 50"`` ran in the clean clone on this build, with nothing built again. The hand-off checks passed
(LEF against GDS on 147 pins, Liberty within 20 ps or 5% of flat timing, the nine SDCs to 0.0 ps, the scan definition
on eight chains). The generated documents read 4bc7dfa-dirty and the manifest 4bc7dfa with 7 uncommitted changes,
since the clone held the new sign-off record and the documents written before it.

Not run
-------

``make hold-correlation`` was not run on this build. The global routes of the route and ECO stages left 1 to 2 tracks
over capacity on 1 to 2 gcell edges, and detailed routing ended with no violation.
