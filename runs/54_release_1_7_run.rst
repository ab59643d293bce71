Run 54: the release run of release 1.7
======================================

``signoff run signoff/trk.toml --release -D build=build/flow --out build/signoff/release``, with an empty HOME, in a
clean clone of e7be6e3 made inside the project's folder and linked to run 53's build, started as soon as run 53 had
written its record. e7be6e3 holds run 53's ``runs/signoff.csv``, and its RTL, constraints, stage scripts and keys are
0aac2bf's. The run took 54 minutes, beside the generated documents, the hand-off and the hold correlation on the same
build.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  gatesim      22 of 22 items passed, 449 s
   PASS  electrical   28 of 28 items passed, 482 s
   PASS  slack        66 of 66 items passed, 506 s
   PASS  power        6 of 6 items passed, 670 s
   PASS  rtl          7 of 7 items passed, 976 s
           note: not a full proof: 36 of 26420 compare points rest on 20000 random cycles (u_correlator.s2_count[1],
           u_correlator.s2_count[2], u_engine.delta[12] and 33 more)
   PASS  lvs          11 of 11 items passed, 1826 s
   PASS  drc          3 of 3 items passed, 3093 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trk: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report sets the release flag with no check left unrun. The record compared run 53's 17 figures. The rtl check's
note stands in run 53 too: 36 of its compare points were simulated for 20,000 random cycles rather than proved.
This is the release run of release 1.7.
