Run 17: the sign-off command under the release bars
===================================================

``signoff run signoff/trk.toml --release -D build=build/flow --out build/signoff/release`` on run 16's build, in the
same clone brought to 78810ad (documents and the pending row only, no input of the layout changed), with the figures
that run 16 had just recorded. A release run takes every check and compares the main figures with
``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  clocks       19 of 19 items passed
   PASS  lvs          11 of 11 items passed, 2072 s
   PASS  drc          3 of 3 items passed, 3480 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trk: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report gives the verdict PASS with the release flag set and no check left unrun. Its figures equal run 16's
(setup +0.699 ns, hold +0.114 ns, 115.07 mW).

The release bars judge the sign-off command's own checks. The one open item, scan_clk's insertion delay of 3.298 ns
against 3.0 ns, is measured by the project's own clock script, which stands in ``signoff/pending`` under a key
without a colon, and the command does not read that key as one of its checks. The release verdict therefore does not
mean that the design meets its specification: ``make signoff`` still fails on the own check, and the design is not
fully signed off.
