Run 51: the release run of release 1.6
======================================

``signoff run signoff/trk.toml --release -D build=build/flow --out build/signoff/release``, with an empty HOME, in a
clean clone of 75ca886 made inside the project's folder and linked to run 50's build, started as soon as run 50 had
written its record. 75ca886 holds run 50's ``runs/signoff.csv``, and its RTL, constraints, stage scripts and keys are
4bc7dfa's. The run took 62 minutes, beside other work on the machine.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 368 s
   PASS  gatesim      22 of 22 items passed, 577 s
   PASS  electrical   28 of 28 items passed, 585 s
   PASS  slack        66 of 66 items passed, 591 s
   PASS  power        6 of 6 items passed, 1013 s
   PASS  rtl          7 of 7 items passed, 1297 s
           note: not a full proof: 39 of 26420 compare points rest on 20000 random cycles (u_correlator.s2_count[1],
           u_correlator.s2_count[2], u_engine.delta[12] and 36 more)
   PASS  lvs          11 of 11 items passed, 2227 s
   PASS  drc          3 of 3 items passed, 3687 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trk: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report sets the release flag with no check left unrun. The record compared run 50's 17 figures. The rtl check's
note stands in run 50 too: 39 of its compare points were simulated for 20,000 random cycles rather than proved.
This is the release run of release 1.6.
