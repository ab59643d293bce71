"""Writes the design description of the SRAM test bypass: design.json with its RTL files taken from the patched
copy. Everything else (bench, clocks, resets, model, macros) is the release 1.4 design's.

usage: design_json.py DESIGN_JSON COPY_FOLDER OUT_JSON
"""
import json
import os
import sys

if len(sys.argv) != 4:
    sys.exit(__doc__.strip())
source, copy, out = sys.argv[1:]
design = json.load(open(source))
files = []
for name in design["files"]:
    patched = os.path.join(copy, name)
    if not os.path.isfile(patched):
        sys.exit(f"design_json: {patched} is missing from the patched copy")
    files.append(patched)
design["files"] = files
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"design_json: {len(files)} RTL files from {copy}")
