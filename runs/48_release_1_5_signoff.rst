Run 48: make signoff for release 1.5, recorded
==============================================

``make signoff SIGNOFF_ARGS=--record THREADS=6`` from a clean clone of dcffda2, with an empty HOME and the build folder
linked to a new folder under /var/cache. The make took 123 minutes. It built release 1.4 from the RTL through every
stage and signed it off, then built the SRAM test bypass (the patched RTL copy, its synthesis, the ECO stage on release
1.4's finished database, its GDS and views) and signed that off on ``signoff/trk_bypass.toml``. Each sign-off was
followed by its own checks.

The clone stood outside the project's folder, so neither sign-off found the locked limits to compare, and both list
the lock as not applicable. Run 49, the release run on this build, compared them. The limits that the configurations
hold are the committed copy, which ``signoff lock`` compares with the locked ones.

Release 1.4
-----------

.. code-block:: text

   PASS  slack        66 of 66 items passed, 573 s
   PASS  lvs          11 of 11 items passed, 1739 s
   PASS  drc          3 of 3 items passed, 3121 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trk: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   CAPTURE PASS: 8 patterns on 8 chains
   SCAN DEF PASS: 8 chains, 8597 flops, 6 lockup latches
   SCAN FLUSH PASS: 8 chains
   CELL COUNT FAIL: 58962 standard cells in the layout, taps and fill aside, over the limit of 52000

The database and DEF are byte for byte run 41's, and every sign-off figure but the RTL simulation's time is run 41's.
The release 1.4 rows that the run wrote to ``runs/signoff.csv`` are the committed ones of run 39, unchanged. The own
checks printed run 39's figures, and only the cell count failed, as the pending list expects.

The SRAM test bypass
--------------------

The ECO stage built a database byte for byte run 47's, at six threads where run 47 used eight, and the views' netlist
is run 47's too. Every sign-off figure but the RTL simulation's time equals run 47's.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 451 s
   PASS  electrical   28 of 28 items passed, 559 s
   PASS  slack        66 of 66 items passed, 574 s
   PASS  gatesim      22 of 22 items passed, 584 s
   PASS  frozen       6 of 6 items passed, 704 s
   PASS  power        6 of 6 items passed, 820 s
   PASS  ir           2 of 2 items passed, 1071 s
   PASS  lvs          11 of 11 items passed, 1869 s
   PASS  drc          3 of 3 items passed, 3046 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trk-bypass: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The goals: 920 cells added (at most 1,000; the plan's estimate was 453 cells and a few buffers, before repair and
taps), none moved, none removed. Every own check of ``make bypass-checks`` passed:

.. code-block:: text

   CLOCKS PASS: mode func, corner ss_100C_1v60            (and func ff, shift and capture at ss and ff)
   GRAY PASS: mode func, corner ss_100C_1v60              (and ff)
   GATING TIMING PASS: mode capture, corner ff_n40C_1v95  (and the other five)
   SCAN FLUSH PASS: 8 chains
   RESET X PASS: 1191 samples of the outputs, none unknown
   GATING PASS
   SCAN DEF PASS: 8 chains, 8597 flops, 6 lockup latches
   CAPTURE PASS: 8 patterns on 8 chains
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_mode=0, scan_en=0
   OBSERVABILITY PASS: every cell in front of the SRAM macro pins reaches a flop or output port in capture (release 1.5)

``make bypass-checks-test`` then ran on this build. Each new check failed on its broken input:

.. code-block:: text

   bypass-capture-sim-test: the rewired flop, the swapped scan inputs, the reordered chain, release 1.4's unknown flops
     and the inverted bypass select were caught
   bypass-equiv-test: the swapped multiplexer was caught at u_ring_l1.bank[0].read_word[22]
   OBSERVABILITY FAIL: 88 cells in front of the SRAM macro pins reach no flop or output port in capture (bypass tied)
   observability-test: the tied bypass select of u_engine/u_bank0 was caught
   bypass-unit-test: the inverted bypass select, the dropped chip select and release 1.4's read data in scan mode were
     caught

Cells by what they reach in capture (``make observability``, scan_mode high and scan_en low, on each layout's netlist):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.4
     - Release 1.5
   * - reach a flop's data input or an output port
     - 55,763
     - 57,759
   * - reach SRAM macro pins and nothing observed
     - 1,128
     - 0
   * - reach clock pins only
     - 438
     - 438
   * - reach scan data inputs only
     - 154
     - 154
   * - reach asynchronous clear or set pins only
     - 15
     - 15
   * - output constant under the case analysis (the macros' select gates among them)
     - 1,144
     - 1,144
   * - every path blocked by a constant
     - 12
     - 12
   * - tie cells; no output connected
     - 107; 107
     - 107; 107
   * - other, listed by name
     - 0
     - 0

Against run 39
--------------

Release 1.4's own figures are run 39's, which runs 41 and 48 printed again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 39 (release 1.4)
     - Run 48 (release 1.5)
   * - Flops masked in capture
     - 352
     - none, every flop compared after every capture (8 patterns on 8 chains)
   * - Cells in front of the macro pins that reach no flop in capture
     - 1,128
     - none
   * - Cells added, moved, removed; nets routed again
     - 
     - 920, 0, 0; 2,726
   * - Standard cells in the layout, taps and fill aside
     - 58,962
     - 59,898 (sign-off's count: 920 added and 16 antenna diodes from the router)
   * - Read path out of the macros, setup at func ss_100C_1v60 (ns)
     - 2.160
     - 1.581
   * - Setup func ss, tt, ff (ns)
     - +0.674, +3.971, +4.523
     - +0.679, +3.721, +4.399
   * - Hold func ss, tt, ff (ns)
     - +0.455, +0.232, +0.143
     - +0.455, +0.232, +0.143
   * - Setup shift and capture ss, tt, ff (ns)
     - +16.496, +17.650, +18.115
     - +16.492, +17.648, +18.113
   * - Hold shift and capture ss, tt, ff (ns)
     - +0.476, +0.216, +0.087
     - +0.477, +0.216, +0.088
   * - core_clk, func, ss (ns)
     - 2.903 to 3.268, skew 0.365
     - 2.919 to 3.289, skew 0.370
   * - Result-stream registers (ns)
     - 3.126 to 3.177
     - 3.126 to 3.187
   * - l1_clk, ss (ns)
     - 1.461 to 1.587, skew 0.127
     - 1.465 to 1.593, skew 0.127
   * - l5_clk, ss (ns)
     - 1.556 to 1.645, skew 0.089
     - 1.562 to 1.651, skew 0.089
   * - host_clk, ss (ns)
     - 1.407 to 1.501, skew 0.094
     - 1.423 to 1.518, skew 0.095
   * - scan_clk over four trees, shift and capture, ss (ns)
     - 2.377 to 2.645, skew 0.268
     - 2.392 to 2.645, skew 0.253
   * - Gray spread, launch and capture referred, ss (ns)
     - at most 0.159 and 0.158
     - at most 0.156 and 0.154
   * - Gray launch to capture, ss and ff (ns)
     - 4.050 and 1.504
     - 4.056 and 1.506
   * - Clock gate enables, func, setup ss and hold ff (ns)
     - 2.957 and 1.359
     - 2.648 and 1.500
   * - Power on the workload, ss (mW)
     - 74.26
     - 74.31
   * - Clock network power (mW)
     - 12.32
     - 12.34
   * - Worst macro pin slew, ss (ns; limit 0.75)
     - 
     - 0.681 (``u_engine/u_bank0/u_macro/addr0[0]``)
   * - Global route overflow
     - 0
     - the ECO's incremental route left 19 gcell edges 23 tracks over their adjusted capacity, all with free tracks
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - Static IR drop
     - 0.25%
     - 0.25%

The clock gate enables lost 0.31 ns of setup. The bypass reads L1 bank 1's chip select on the net of an or2_1
(``_05949_``) that also leads to the gate's enable, and that cell and the next took 0.27 ns longer with the new load. The read path lost 0.579 ns to the a22o and the wire out to it and back.

Flow against sign-off hold
--------------------------

``make bypass-hold-correlation`` on this build, at ff_n40C_1v95, each mode alone, the ten worst endpoints under each
of sign-off's parasitics, the flow's corner extraction and the repair's extraction:

.. code-block:: text

   func: 11 endpoints, sign-off less flow largest -0.0086 ns (u_correlator/s2_last$_DFF_PN0_/D) mean -0.0031 ns,
         sign-off less repair largest -0.0227 ns (u_l1_frontend.slot[1]$_DFFE_PP0P_/RESET_B) mean -0.0100 ns
   shift: 13 endpoints, sign-off less flow largest -0.0215 ns (u_l1_fifo.u_wr_gray_sync3.u_stage0/D) mean -0.0036 ns,
          sign-off less repair largest -0.0289 ns (u_l1_fifo.u_wr_gray_sync3.u_stage0/D) mean -0.0046 ns
   capture: as shift, row for row
   u_l1_fifo.u_wr_gray_sync1.u_stage0/D  hold   SFR     0.0881    0.1062   -0.0181    0.1138   -0.0257
   u_l5_frontend.phase[1]$_DFFE_PP0P_/RESET_B      removal  SFR     0.1427    0.1443   -0.0016    0.1504   -0.0077

The worst capture hold path between former domains is the same L1 write pointer bit as in release 1.4, at 0.088 ns
in sign-off and 0.106 ns in the flow's extraction. The ECO touched none of these paths.

Hand-off and generated documents
--------------------------------

``make bypass-handoff HANDOFF_RUN="run 48"``, ``make bypass-pictures`` and ``make bypass-reports REPORT_RUN="run 48"``
ran in the clean clone after it had been brought to 3a4de4f, whose stage scripts and keys are dcffda2's, so nothing
was built again. The hand-off checks passed (LEF against GDS on 147 pins, Liberty within 20 ps or 5% of flat timing,
the nine SDCs to 0.0 ps, the scan definition on eight chains). The committed ``doc/timing_summary.rst``,
``doc/gray_report.rst``, ``doc/integration_tables.rst`` and the four pictures come from this run; their commit line
reads 3a4de4f-dirty, since the pictures were written into the clone first.
