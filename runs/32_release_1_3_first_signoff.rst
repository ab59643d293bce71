Run 32: make signoff for release 1.3, failed on the gates' tied test enables
=============================================================================

``make signoff SIGNOFF_ARGS=--record THREADS=6`` from a clean clone of d0d2b6d, with an empty HOME: the macro clock
gates and ring port 1 tied low (6d0c515), the gates at the root end of their lines, the clock tree stage's setup repair
only on a miss, and the rebuilt scan enable tree. The stages rebuilt run 31's layout exactly (the placed DEF was byte
for byte the same). The sign-off command failed one check of 29:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 436 s
           fail slew/func/ss_100C_1v60: 24 pins over; worst u_ring_l5.bank[2].u_sram/u_clk_gate.u_gate/SCE 1.663 ns (at most 0.75), antload176/A 1.659 ns (at most 0.75)
   PASS  power        6 of 6 items passed, 840 s
   PASS  drc          3 of 3 items passed, 3515 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL trk (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Each macro gate's test enable is tied low by RTL. Placement put the gates beside their macros and drew their constant
nets there, with inverters of the repair on them, and the clock tree stage then moved the gates to the root, up to
1.9 mm away. Three such nets, with their repair inverters and an antenna load, made the 24 pins: L5 bank 2's gate sat
at the south edge while the inverters that drive it stayed at 1,606 um and 1,918 um. The flow's own slew check at the
ECO stage does not report constant nets, so run 31 did not show it. The clock tree stage now gives each moved gate a
tie cell of its own beside it (4e79147), and run 33 rebuilds from that commit.

Every other figure met its limit: power_mw 74.33 mW (goal 90), setup +0.303 ns and hold +0.137 ns, IR drop 0.25%,
clock slew 120.1 ps, DRC and LVS clean, 59,135 standard cells. The own checks passed: the scan flush on all eight
chains (1,074 to 1,075 flops), the reset check, the clocks (scan_clk 2.430 to 2.669 ns, core_clk 2.889 to 3.276 ns,
result-stream registers 3.206 to 3.243 ns), the Gray pointers, the gating check and the enable timing.
