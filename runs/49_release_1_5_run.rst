Run 49: the release run of release 1.5
======================================

``signoff run signoff/trk_bypass.toml --release -D build=build/flow -D bypass=build/bypass --out
build/signoff/bypass-release``, with an empty HOME, in a clean clone of 3a4de4f made inside the project's folder and
linked to run 48's build, right after run 48. 3a4de4f holds run 48's ``runs/signoff.csv``, and its configuration,
stage scripts and keys are dcffda2's. The run took 56 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 350 s
   PASS  electrical   28 of 28 items passed, 458 s
   PASS  slack        66 of 66 items passed, 480 s
   PASS  frozen       6 of 6 items passed, 680 s
   PASS  power        6 of 6 items passed, 808 s
   PASS  lvs          11 of 11 items passed, 2006 s
   PASS  drc          3 of 3 items passed, 3306 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trk-bypass: 31 passed; not applicable: rebuilt, levels, faults

The report sets the release flag with no check left unrun. The lock, which run 48's clone could not find, was
compared here and passed. The record compared run 48's 17 figures, and every figure of the report but the RTL
simulation's time equals run 48's. This is the release run of release 1.5.
