Run 44: second sign-off of the SRAM test bypass, electrical and slack open
=========================================================================

``signoff run signoff/trk_bypass.toml`` on the ECO layout with traced inputs, named as the database spells them, and
buf_4 taps on inputs whose new loads stood more than 100 um from their macro pin, built from the working tree on top of
ffb9ccb on run 41's release 1.4 build
(65 minutes). The layout is right: equivalence with the patched synthesis, the gate-level bench, the frozen
comparison, DRC and LVS all passed. Electrical and slack did not.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 578 s
   PASS  gatesim      22 of 22 items passed, 757 s
   PASS  parasitics   3 of 3 items passed, 780 s
   FAIL  electrical   10 of 28 items passed, 782 s
           fail slew/func/ss_100C_1v60: 448 pins over; worst u_engine/u_bank0/bypass__182_/B2 8.455 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 40 pins over; worst _06213_/Y 416.7 fF (at most 94.31)
   FAIL  slack        65 of 66 items passed, 798 s
           fail setup/func/ss_100C_1v60: -2.2889 ns ... to u_ring_l5.bank[4].u_sram/u_clk_gate.u_gate/GATE
   PASS  frozen       6 of 6 items passed, 900 s
   PASS  lvs          11 of 11 items passed, 2317 s
   PASS  drc          3 of 3 items passed, 3867 s
   PASS  goals        8 of 8 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for trk-bypass: run once with --record, and commit it

The frozen comparison counted 868 cells added, none removed, resized or moved, and 2,431 nets routed again. Power on
the workload was 74.32 mW.

Causes
------

- The tap of L5 bank 4's chip select stood at the macro's csb0 pin, but that bank's select gate stands 1,200 um away,
  so the select net gained 1,954 um of wire (416.7 fF from a nand2b_1) and missed setup into the clock gate.
- Each XOR was placed at the mean of all new cells on its nets. The write data and address of a context RAM reach
  both ports, whose pins lie on opposite edges, so XORs of port 0 landed across the macro from their a22o and drove
  the wire back with 8.5 ns of slew.
- Nothing repaired the new nets, and several dout pins allow only 28 fF.

Fixes
-----

- The write enable is read at web0's net through an inv_1 beside its driver, which also makes the last inverter into
  web0 observed in capture.
- A cell is placed at the mean of the new cells that it drives.
- The stage repairs every net that the ECO touched for slew and capacitance, with release 1.4's cells and every
  untouched net held, once on placement estimates with margins of 30% and 10%, and once more on the global routes,
  where a net round a macro is as long as it will be routed (runs 45 and 46).
- New cells that start just below the lane fence, in its columns, join it. Without that, legalizing carried L1 bank
  0's cells round the fence, and a 28 fF dout pin got a chain of eight repair buffers and a 0.106 ns setup miss.

Taps (a buf_4 or buf_8 beside each input whose new loads stood far from its pin) were tried on the way. With the
repair they came to 1,004 added cells, over the goal of 1,000, and the repair alone buffers only the nets that need
it.
