Run 42: the release run of release 1.4
======================================

``signoff run signoff/trk.toml --release -D build=build/flow --out build/signoff/release`` in run 41's clean clone of
70b69f0, on run 41's build, with an empty HOME, right after run 41 and its hand-off. The clone held run 41's
``runs/signoff.csv``, which is the committed record of run 39 byte for byte. The run took 80 minutes.

.. code-block:: text

   PASS  slack        66 of 66 items passed
   PASS  clocks       24 of 24 items passed
   PASS  power        6 of 6 items passed, 1188 s
   PASS  lvs          11 of 11 items passed, 2580 s
   PASS  drc          3 of 3 items passed, 4565 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trk: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record compared 17 figures, the power and the capture mode's exceptions and endpoints among them, and the report
sets the release flag with no check left unrun. The pending list holds only the project's own cell count row, which
is not among the command's checks. This is the release run of release 1.4; run 40, the first one, was cut off.
