Run 26: the sign-off command's release run for release 1.2
===========================================================

``signoff run signoff/trk.toml --release -D build=build/flow --out build/signoff/release`` on run 25's build, from a
clean clone of b253e26, which adds run 25's record to 77218e4 and changes nothing that the build reads, with an empty
HOME. It took 64 minutes.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3805 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trk: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report sets the release flag. Its figures equal run 25's: setup +0.968 ns, hold +0.119 ns, 59,386 placed cells.
The release bars judge the command's own checks, so the project's own cell count target, which run 25's
``make signoff`` failed on, is not among them.
