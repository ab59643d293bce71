Run 40: the release run on run 39's build, cut off
==================================================

``signoff run signoff/trk.toml --release -D build=build/flow --out build/signoff/release`` in run 39's clean clone of
8b51a68, on run 39's build, with an empty HOME, started right after run 39. The clone held run 39's
``runs/signoff.csv``, uncommitted.

The machine was shut down 39 minutes into the run. By then the lvs check had passed and the drc check was still
running; the run wrote no verdict, and its build and report were lost with the machine. The run gives no verdict on
release 1.4. Runs 41 and 42 rebuild the layout from a clean clone and repeat the release run.
