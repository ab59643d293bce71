Run 34: the release run of release 1.3
======================================

``signoff run signoff/trk.toml --release -D build=build/flow --out build/signoff/release`` in run 33's clean clone of
4e79147, on run 33's build, with an empty HOME, right after run 33. The clone held run 33's ``runs/signoff.csv`` and
the documents generated from run 33, uncommitted.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3252 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trk: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record compared run 33's 17 figures, the power among them, and the report sets the release flag. The pending list
holds only the project's own cell count row, which is not among the command's checks.
