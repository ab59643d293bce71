Run 56: the release run of release 1.7 with the planned size at 38,000 cells
=============================================================================

``signoff run signoff/trk.toml --release -D build=build/flow --out build/signoff/release``, with an empty HOME, in a
clean clone of 4ee75ae made inside the project's folder and linked to run 55's build, started as soon as run 55's
sign-off command had written its record. Run 55 wrote ``runs/signoff.csv`` byte for byte as 4ee75ae holds it, so
that commit holds run 55's record. The run took 62 minutes, beside run 55's own checks and its hand-off on the same
build.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 3 s
   PASS  size         2 of 2 items passed, 29 s
           cells: 46461 cells (at most 57000), buffers and ties aside; 38000 planned
   PASS  equiv        6 of 6 items passed, 334 s
   PASS  gatesim      22 of 22 items passed, 656 s
   PASS  electrical   28 of 28 items passed, 718 s
   PASS  slack        66 of 66 items passed, 733 s
   PASS  power        6 of 6 items passed, 915 s
   PASS  rtl          7 of 7 items passed, 1437 s
           note: not a full proof: 36 of 26420 compare points rest on 20000 random cycles (u_correlator.s2_count[1],
           u_correlator.s2_count[2], u_engine.delta[12] and 33 more)
   PASS  lvs          11 of 11 items passed, 2458 s
   PASS  drc          3 of 3 items passed, 3727 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trk: 30 passed; not applicable: frozen, rebuilt, levels, faults

The size item is the run's ``report.json``. The report sets the release flag with no check left unrun, and the
record compared run 55's 17 figures. This is the release run of release 1.7.
