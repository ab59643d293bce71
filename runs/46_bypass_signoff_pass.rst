Run 46: sign-off of the SRAM test bypass, passed
================================================

``signoff run signoff/trk_bypass.toml`` on the ECO layout of 8bb667f's stage, built into its own folder on run 41's
release 1.4 build, with the repair on the global routes at a 25% margin. It ran beside run 45 and took 58 minutes.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 429 s
   PASS  gatesim      22 of 22 items passed, 617 s
   PASS  parasitics   3 of 3 items passed, 619 s
   PASS  electrical   28 of 28 items passed, 621 s
   PASS  slack        66 of 66 items passed, 629 s
   PASS  frozen       6 of 6 items passed, 700 s
   PASS  power        6 of 6 items passed, 825 s
   PASS  lvs          11 of 11 items passed, 1880 s
   PASS  drc          3 of 3 items passed, 3046 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trk-bypass: 31 passed; not applicable: rebuilt, levels, faults

The frozen comparison counted 928 cells added against the goal of 1,000, none removed, resized or moved, and 2,510
nets routed again. The record compared run 45's rows and found every figure within its bound.

Against run 39
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 39 (release 1.4)
     - Run 46 (bypass)
   * - Flops masked in capture
     - 352
     - 0 (8 patterns on 8 chains)
   * - Cells in front of the macro pins that reach no flop in capture
     - 1,128
     - 25, all repair buffers that drive a macro pin alone
   * - Cells added, moved, removed; nets routed again
     - 
     - 928, 0, 0; 2,510
   * - Standard cells placed (sign-off's count, fill aside)
     - 58,962
     - 59,890
   * - Read path setup out of the macros, func ss_100C_1v60
     - 2.160 ns
     - 1.580 ns
   * - Setup, func ss_100C_1v60 / capture ss_100C_1v60
     - +0.674 / +16.496 ns
     - +0.674 / +16.494 ns
   * - Hold, func ff_n40C_1v95 / shift and capture ff_n40C_1v95
     - +0.143 / +0.087 ns
     - +0.143 / +0.087 ns
   * - core_clk insertion at ss, skew
     - 2.903 to 3.268 ns, 0.365 ns
     - 2.916 to 3.290 ns, 0.374 ns
   * - Result-stream registers
     - 3.126 to 3.177 ns
     - 3.128 to 3.186 ns
   * - scan_clk, shift and capture, ss
     - 2.377 to 2.645 ns, 0.268 ns
     - 2.383 to 2.645 ns, 0.262 ns
   * - Worst Gray spread, ss
     - 0.16 ns
     - 0.157 ns
   * - Power on the workload
     - 74.26 mW
     - 74.31 mW
   * - IR drop, DRC, LVS
     - 0.25%, clean, clean
     - 0.25%, clean, clean

``make bypass-checks-test`` on this layout caught the rewired flop, the swapped scan inputs, the reordered chain,
release 1.4's unknown flops and the inverted bypass select in the capture simulation, the swapped multiplexer in the
equivalence, and the inverted select, the dropped chip select and release 1.4's read data in the wrapper bench. Its
observability case first stopped on this layout, since it looked for the bypass select as a net of the wrapper's
cells and the repair had put buffers of other names on it. It now ties the select pins of the wrapper's 64 bypass
muxes, and the count then rose from 5 to 120 cells in front of that macro.

The own checks of ``make bypass-checks`` ran on this layout with the run's parasitics: clocks, Gray pointers, gating
timing, the scan flush, the reset check, gating on the workload, the scan definition (8 chains, 8,597 flops and 6
lockup latches against the unchanged ``trk.scandef``), the capture simulation with no flop unknown and the
functional-mode equivalence with release 1.4 passed. The observability count failed with 25 cells, as in run 45.

The read path out of the macros lost 0.580 ns to the bypass at ss_100C_1v60: ``make timing-summary`` on this layout
and run's parasitics gives the group ``out of SRAM macros`` 1.580 ns of setup slack in func (from
``u_ring_l1.bank[0].u_sram/u_macro/dout0[27]`` to ``read_word[27]``), against 2.160 ns in run 39. Its hold at
ff_n40C_1v95 is 6.303 ns.

Flow against sign-off hold
--------------------------

``make bypass-hold-correlation`` on this layout and run's parasitics, at ff_n40C_1v95:

.. code-block:: text

   func: 12 endpoints, sign-off less flow largest -0.0086 ns (u_correlator/s2_last$_DFF_PN0_/D) mean -0.0034 ns
   capture: 13 endpoints, sign-off less flow largest -0.0216 ns (u_l1_fifo.u_wr_gray_sync3.u_stage0/D) mean -0.0036 ns
   u_l1_fifo.u_wr_gray_sync1.u_stage0/D  hold   SFR     0.0873    0.1052   -0.0179    0.1118   -0.0245

Not done
--------

- The run was built on run 41's build from the working tree, not by ``make signoff`` from a clean clone, and no
  release run was made on it.
- The observability count fails (25 cells). The repair should leave the nets at the macro pins whole, so that the
  bypass reads what the macro reads.

A trial of that, on a scratch copy of the stage that is not committed, read every data and address input at its
macro pin: loads more than 150 um from the pin through a buf_4 beside it, the pin's net held from the repair and
keeping its wires. On run 41's build it added 952 cells, the observability count passed, and a sign-off of timing and
electrical alone passed slack but left two macro pins over the slew limit (``u_ring_l5.bank[1]`` din0[16] at 0.801 ns
and ``u_ring_l1.bank[1]`` addr0[1] at 0.776 ns), from the near loads that stay on the held nets. At 60 um it added
1,028 cells, over the goal.
