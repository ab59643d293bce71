Run 52: first sign-off of release 1.7, failed on electrical
===========================================================

``make signoff SIGNOFF_ARGS=--record THREADS=7`` from a clean clone of 6393c57 inside the project's folder, with an
empty HOME and the build folder linked to a new folder under /var/cache. The flow from synthesis to the views took
about 20 minutes and made the same layout as the working build of the same files (placement and clock tree reports
equal line for line). The sign-off command was stopped after its ir check, once electrical had failed, and wrote no
record; the own checks did not run.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 234 s
   PASS  gatesim      22 of 22 items passed, 437 s
   FAIL  electrical   22 of 28 items passed, 462 s
           fail slew/func/ss_100C_1v60: 4 pins over; worst u_ring_l5.bank[2].u_sram/u_macro/din0[3] 0.8863 ns
                (at most 0.75), load_slew85915/A 0.8839 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_engine/u_bank1/u_macro/dout0[16] 28.82 fF
                (at most 27.56)
           (the same in shift and capture)
   PASS  slack        66 of 66 items passed, 484 s
   PASS  power        6 of 6 items passed, 645 s
   PASS  ir           2 of 2 items passed, 818 s

Causes, read on the ECO stage's database with the flow's own extraction:

- load_slew85914 is a buf_4 that the ECO stage's own repair_design inserted. After legalizing and routing it drove a
  clkbuf_8 (load_slew85915) at 0.90 ns, and the held net behind that buffer reached din0[3] of L5 bank 2 at 0.886 ns.
  The stage judged its buffers before it routed them, and its post-route report (``eco/electrical.txt``) listed the
  three pins, but nothing acted on it.
- dout0[16] of context bank 1 drives the bypass mux of port 0 across about 500 um. The flow's repair met the pin's
  capacitance limit with no margin, and sign-off read it 4.6% over.
- Three held macro pin nets slewed over the 0.6375 ns repair bound on the flow's extraction: setup repair had sized
  their drivers down, and no repair_design buffers a held net.

0aac2bf mends all three in the ECO stage (``flow/held_nets.tcl``, a 10% capacitance margin, a second round on the new
routes). On this run's routed database the stage then sized three drivers up, inserted 4 buffers in its second round
and reported no violation, and ``signoff run --only slack,electrical`` on that build passed both (setup +0.521 ns,
hold +0.138 ns). Run 53 is the full sign-off of 0aac2bf.
