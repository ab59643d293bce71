import os
import sys

import pya

# INPUTS
# Given with klayout -rd: def_file, gds_out, map_file, lef_files and gds_files (both separated by spaces).
# LEF paths would count from the DEF's folder, so every path is made absolute.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.abspath(map_file)
config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
config.read_lef_with_def = True
config.macro_layout_files = [os.path.abspath(path) for path in gds_files.split()]
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# PIN SHAPES
# Pins are streamed on datatype 16 alone, where the decks see no metal, so each top-level pin is drawn on 20 too.
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != 16:
        continue
    source = layout.layer(info)
    target = layout.layer(info.layer, 20)
    for shape in top.shapes(source).each():
        top.shapes(target).insert(shape)
        copied += 1

missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    # KLayout ends a script with status 0 on SystemExit with a message, so the status is set here.
    print(f"stream: no layout for {len(missing)} cells, such as {missing[:5]}")
    sys.exit(1)

layout.write(gds_out)
print(f"stream: {top.name} with {layout.cells()} cells, {copied} pin shapes copied to datatype 20")
