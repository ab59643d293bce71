Run 45: sign-off of the SRAM test bypass with repair, recorded
==============================================================

``make signoff-bypass SIGNOFF_ARGS=--record THREADS=6`` at e2df49d, on run 41's release 1.4 build. The ECO stage
took 2 minutes: 520 cells from the patched synthesis, 9 write-enable inverters, 340 buffers from the repair on
placement estimates and 34 from the repair on the global routes, 907 new cells with the router's antenna cells.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 413 s
   FAIL  electrical   25 of 28 items passed, 524 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst load_slew21526/A 0.7505 ns (at most 0.75)
   PASS  slack        66 of 66 items passed, 539 s
   PASS  gatesim      22 of 22 items passed, 554 s
   PASS  frozen       6 of 6 items passed, 651 s
   PASS  lvs          11 of 11 items passed, 2038 s
   PASS  drc          3 of 3 items passed, 3258 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL trk-bypass (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

Against run 44, the repair of the touched nets and the placement by fanout took the slew misses from 448 to one and
the capacitance misses from 40 to none, and the setup miss into L5 bank 4's clock gate went. The one pin left,
``load_slew21526/A`` at 0.7505 ns against 0.75 ns, is the input of a buffer that the first repair placed 1,000 um from
its driver. Run 46 takes the repair on the global routes from a 20% to a 25% margin.

The own checks (``make bypass-checks``) then ran on the layout with the run's parasitics:

.. code-block:: text

   CLOCKS PASS, GRAY PASS, GATING TIMING PASS: every mode and corner
   SCAN FLUSH PASS: 8 chains
   RESET X PASS: 1191 samples of the outputs, none unknown (patched RTL and its synthesis)
   GATING PASS
   SCAN DEF PASS: 8 chains, 8597 flops, 6 lockup latches
   CAPTURE PASS: 8 patterns on 8 chains
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_mode=0, scan_en=0
   OBSERVABILITY FAIL: 25 cells in front of the SRAM macro pins reach no flop or output port in capture (release 1.5)

The observability count fails. The 25 cells are buffers that the ECO's repair put between a data or address net and
its macro pin alone, so that the bypass reads the net ahead of them. A fault on such a buffer reaches only the macro.
Release 1.4 has 1,128 cells in that class.

The run wrote the bypass's rows of ``runs/signoff.csv``. Setup was +0.674 ns and hold +0.087 ns, as in release 1.4,
and power on the workload 74.31 mW.
