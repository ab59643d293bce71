Run 55: make signoff for release 1.7 with the planned size at 38,000 cells, recorded
=====================================================================================

``make signoff SIGNOFF_ARGS=--record THREADS=7`` from a clean clone of 4ee75ae inside the project's folder, with an
empty HOME and the build folder linked to a new, empty folder under /var/cache. The make took 78 minutes: 15 for the
flow from synthesis to the views, 60 for the sign-off command and the rest for the own checks.

Why
---

4ee75ae copies the locked limits file, whose planned size is now the requirements' 38,000 cells instead of 76,000.
The sign-off size check holds the synthesized netlist to 1.5 times the planned cells, so its bound fell from 114,000
to 57,000 cells. Nothing else in the limits file changed, and no RTL, constraint, stage script or setting changed
since run 53 (0aac2bf). 1b81b74 changed only comments in the ECO stage's script, which changes that stage's key.

The layout is run 53's
----------------------

The clone rebuilt every stage. The stage keys from synthesis to the route stage equal run 53's; the ECO stage's key
differs, as 1b81b74 leads one to expect, and the ECO stage redid the same commands. Against run 53's build:

- ``route/trk.odb``, ``eco/trk.odb``, ``finish/trk.odb`` (SHA-256 88d8454d0cbd71bc), ``finish/trk.def``
  (57405f6de2f05a38) and ``views/trk.v`` (306855aa5106dd43) are byte for byte the same.
- ``gds/trk.gds`` has the same 15,098,377 records and length. The only records that differ are the 575 dates of the
  library and structure headers, which the GDS writer stamps with the time of writing.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  size         2 of 2 items passed, 20 s
           cells: 46461 cells (at most 57000), buffers and ties aside; 38000 planned
   PASS  equiv        6 of 6 items passed, 224 s
   PASS  gatesim      22 of 22 items passed, 456 s
   PASS  electrical   28 of 28 items passed, 483 s
   PASS  slack        66 of 66 items passed, 505 s
   PASS  power        6 of 6 items passed, 644 s
   PASS  ir           2 of 2 items passed, 864 s
   PASS  rtl          7 of 7 items passed, 975 s
   PASS  lvs          11 of 11 items passed, 1938 s
   PASS  drc          3 of 3 items passed, 3621 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The size item is run 55's ``report.json``; the log prints only the check lines. Its cells item read "46461 cells (at
most 1.14e+05), buffers and ties aside; 76000 planned" in run 53. The two reports differ nowhere else: the 104
figures are the same but for the rtl check's simulation time, and every other item's text is the same but for the
build folder's path. The written ``runs/signoff.csv`` is byte for byte the file that run 53 wrote. The rtl check rests
36 of 26,420 compare points on 20,000 random cycles rather than a proof, as in run 53.

Own checks
----------

.. code-block:: text

   CLOCKS PASS: mode func, corner ss_100C_1v60       (and func ff, shift and capture at ss and ff)
   GRAY PASS: mode func, corner ss_100C_1v60         (and ff)
   GATING PASS
   GATING TIMING PASS: mode func, corner ss_100C_1v60  (and the other five)
   SCAN FLUSH PASS: 8 chains
   RESET X PASS: 1191 samples of the outputs, none unknown
   CAPTURE PASS: 8 patterns on 8 chains
   SCAN DEF PASS: 8 chains, 8605 flops, 6 lockup latches
   OBSERVABILITY PASS: every cell in front of the SRAM macro pins reaches a flop or output port in capture (release 1.7)
   CELL COUNT FAIL: 59546 standard cells in the layout, taps and fill aside, over the limit of 52000
   CELL COUNT PASS: 59546 standard cells in the layout, taps and fill aside, within 59930

Every own check passed but the cell count against release 1.1's 52,000, listed in ``signoff/pending``, so the make
ended in an error, as in run 53. Every log, table and scan definition under the build's ``checks``, ``chains`` and
``reports`` folders holds the same lines as run 53's, leaving aside the timer's bracketed info lines and lines that
give times or the build folder's path.
