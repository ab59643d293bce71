Run 22: the sign-off command's release run on release 1.1
=========================================================

``signoff run signoff/trk.toml --release -D build=build/flow --out build/signoff/release`` on run 21's build, in a
clean clone at 3b72e09, which holds run 21's ``runs/signoff.csv`` and pending list and nothing else beyond 5b16e9a.
The release run repeats every check of the command, compares the figures with the record and sets the release flag
only if nothing is open among its own checks.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 570 s
   PASS  clocks       19 of 19 items passed, 803 s
   PASS  lvs          11 of 11 items passed, 2087 s
   PASS  drc          3 of 3 items passed, 3558 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trk: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` has the release flag set and nothing left unrun. Its figures equal run 21's: setup +0.582 ns, hold
+0.093 ns, 64,388 placed cells, 674,718 um2 of cells, 114.82 mW, 0.363% IR drop, clock slew 120.2 ps, and no DRC or
router violation. Coverage reads 98.5% of lines and 97.2% of branches, and the mutants 96.7% caught (95.0% of the
control mutants).

The release bars judge the command's own checks. They do not see the two own checks that run 21 failed, scan_clk's
insertion delay (3.278 ns against 3.0 ns) and the layout's cell count (64,388 against 52,000), which stay in the
pending list. ``make signoff`` fails on them.
