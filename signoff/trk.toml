include = ["signoff/trk.limits.toml", "signoff/trk.common.toml"]
design = "design.json"

# The build folder of the layout under judgment; 'make signoff' passes its own with -D build=FOLDER.
[vars]
build = "build/flow"

[files]
synth = "$build/synth/trk.v"
def = "$build/finish/trk.def"
gds = "$build/gds/trk.gds"
