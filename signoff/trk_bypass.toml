# The SRAM test bypass (release 1.5): a functional ECO on release 1.4's routed database. It is judged with the same
# locked limits, modes, crossings, macros, power goal and feeds as release 1.4 (signoff/trk.common.toml), against
# the patched RTL, and its layout is compared with release 1.4's.
include = ["signoff/trk.limits.toml", "signoff/trk.common.toml"]
name = "trk-bypass"
design = "$bypass/src/design.json"

# $build is release 1.4's build folder, $bypass the ECO's; 'make signoff-bypass' passes both with -D.
[vars]
build = "build/flow"
bypass = "build/bypass"

[files]
synth = "$bypass/synth/trk.v"
def = "$bypass/finish/trk.def"
gds = "$bypass/gds/trk.gds"

# RELEASE 1.4 STAYS
# The ECO starts from release 1.4's routed layout. Ports, pin shapes, pin order, outline and the clock trees must be
# release 1.4's, and every release 1.4 cell must stand where it stood: the ECO adds cells, and takes none away.
[frozen]
start = "$build/finish/trk.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "A functional ECO adds the bypass logic beside the macros' read-data pins; release 1.4's cells stay locked in place."

# Cells added: at most 1,000. The specification's estimate (Test, SRAM test bypass) is 453 for the bypass and a few
# buffers, against 520 from the patched synthesis, with input taps and the ECO's electrical repair on top.
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
