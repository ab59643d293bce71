import argparse
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--map", required=True, help="the kit's KLayout layer map")
parser.add_argument("--tolerance", type=int, default=1, help="in database units")
parser.add_argument("--show", type=int, default=10, help="mismatches printed")
args = parser.parse_args()


def stop(message):
    print(f"LEF GDS FAIL: {message}")
    sys.exit(1)


# LAYER MAP
# A metal's pin-only entry (purposes LEFPIN,PIN) gives its pin datatype, and its NAME entry the label datatype.
pin_layer = {}
label_layer = {}
boundary_layer = None
try:
    map_lines = open(args.map).read().splitlines()
except OSError as error:
    stop(f"cannot read the layer map: {error}")
for line in map_lines:
    fields = line.split()
    if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
        continue
    name, purposes, gds_layer = fields[0], fields[1].split(","), (int(fields[2]), int(fields[3]))
    if name == "NAME":
        for purpose in purposes:
            if purpose.endswith("/LABEL"):
                label_layer[purpose.split("/")[0]] = gds_layer
    elif name == "DIEAREA":
        boundary_layer = gds_layer
    elif sorted(purposes) == ["LEFPIN", "PIN"]:
        pin_layer[name] = gds_layer
if boundary_layer is None or not pin_layer or not label_layer:
    stop(f"{args.map} gives no die area, pin or label layers")

# LEF
macro = None
foreign = None
size = None
units = 1000
pins = {}
pin = None
layer = None
section = None
try:
    lef_lines = open(args.lef).read().splitlines()
except OSError as error:
    stop(f"cannot read the LEF: {error}")
for number, line in enumerate(lef_lines, 1):
    words = line.replace(";", " ").split()
    if not words or words[0].startswith("#"):
        continue
    keyword = words[0]
    if keyword == "DATABASE" and words[1] == "MICRONS":
        units = int(words[2])
    elif keyword == "MACRO":
        if macro is not None:
            stop(f"{args.lef} holds more than one macro")
        macro = words[1]
    elif macro is None:
        continue
    elif section is None and keyword == "FOREIGN":
        foreign = words[1]
        if len(words) > 2 and (float(words[2]) != 0 or float(words[3]) != 0):
            stop(f"line {number}: a FOREIGN offset is not handled")
    elif section is None and keyword == "ORIGIN":
        if float(words[1]) != 0 or float(words[2]) != 0:
            stop(f"line {number}: an ORIGIN other than 0 0 is not handled")
    elif section is None and keyword == "SIZE":
        size = (float(words[1]), float(words[3]))
    elif section is None and keyword == "PIN":
        pin = words[1]
        pins[pin] = []
        section = "pin"
    elif section == "pin" and keyword == "PORT":
        section = "port"
    elif section == "port" and keyword == "LAYER":
        layer = words[1]
    elif section == "port" and keyword == "RECT":
        values = [float(word) for word in words[1:] if not word == "MASK"]
        if len(values) != 4 or layer is None:
            stop(f"line {number}: cannot read {line.strip()}")
        corners = [round(value * units) for value in values]
        pins[pin].append((layer, (min(corners[0], corners[2]), min(corners[1], corners[3]),
                                  max(corners[0], corners[2]), max(corners[1], corners[3]))))
    elif section == "port" and keyword == "END":
        section = "pin"
        layer = None
    elif section == "port" and keyword != "CLASS":
        stop(f"line {number}: pin {pin} has a {keyword}, which is not handled")
    elif section == "pin" and keyword == "END" and words[1:2] == [pin]:
        section = None
    elif section is None and keyword == "OBS":
        section = "obs"
    elif section == "obs" and keyword == "END":
        section = None
if macro is None or size is None:
    stop(f"{args.lef} has no macro with a SIZE")
if foreign not in (None, macro):
    stop(f"the macro {macro} names the GDS cell {foreign}")
if not pins or not all(pins.values()):
    stop(f"{args.lef}: no pins, or a pin without shapes ({[name for name, shapes in pins.items() if not shapes][:5]})")
lef_shapes = sum(len(shapes) for shapes in pins.values())
print(f"lef   {args.lef}: macro {macro}, {size[0]:.3f} x {size[1]:.3f} um, {len(pins)} pins with {lef_shapes} shapes")

# GDS
layout = kdb.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    stop(f"cannot read the GDS: {error}")
tops = [cell for cell in layout.top_cells()]
if len(tops) != 1 or tops[0].name != macro:
    stop(f"the GDS top cells are {[cell.name for cell in tops]}, not {macro} alone")
top = tops[0]
scale = round(1 / layout.dbu)
if scale != units:
    stop(f"the GDS has {scale} database units a micron and the LEF {units}")


def shapes_on(number, texts):
    index = layout.find_layer(*number)
    if index is None:
        return []
    return [shape for shape in top.shapes(index).each() if shape.is_text() == texts]


mismatches = []
tolerance = args.tolerance


def near(first, second):
    return all(abs(a - b) <= tolerance for a, b in zip(first, second))


def edges(box):
    return (box.left, box.bottom, box.right, box.top)


def show(box):
    return "(" + " ".join(f"{value / units:.3f}" for value in box) + ")"


# OUTLINE
# The boundary is the die area that the stream wrote from the DEF, and every drawn shape must lie within it.
outline = shapes_on(boundary_layer, False)
if len(outline) != 1:
    stop(f"the top cell has {len(outline)} shapes on the boundary layer {boundary_layer[0]}/{boundary_layer[1]}")
boundary = outline[0].bbox()
boundary_box = edges(boundary)
extent = top.bbox()
extent_box = edges(extent)
print(f"gds   {args.gds}: top cell {top.name}, boundary {boundary_layer[0]}/{boundary_layer[1]} "
      f"{show(boundary_box)}, drawn extent {show(extent_box)}")
wanted = (0, 0, round(size[0] * units), round(size[1] * units))
if near(boundary_box, wanted):
    print(f"PASS  size: LEF {size[0]:.3f} x {size[1]:.3f} um equals the GDS boundary within {tolerance} dbu")
else:
    print(f"FAIL  size: LEF {show(wanted)} against the GDS boundary {show(boundary_box)}")
    mismatches.append(f"size: LEF {show(wanted)}, GDS boundary {show(boundary_box)}")
if (extent.left < boundary.left - tolerance or extent.bottom < boundary.bottom - tolerance
        or extent.right > boundary.right + tolerance or extent.top > boundary.top + tolerance):
    print(f"FAIL  extent: drawn shapes reach {show(extent_box)}, outside the boundary")
    mismatches.append(f"extent: {show(extent_box)} outside {show(boundary_box)}")
else:
    print("PASS  extent: every drawn shape lies within the boundary")

# PINS
# Each LEF rectangle must have a pin shape of the same box on its metal's pin datatype, and each pin a label of its
# own name within one of those shapes. Pin shapes and labels that no LEF pin accounts for are mismatches too.
gds_boxes = {}
gds_labels = {}
used_layers = {layer for shapes in pins.values() for layer, _ in shapes}
for name in sorted(used_layers | (set(pin_layer) & set(label_layer))):
    if name not in pin_layer or name not in label_layer:
        mismatches.append(f"layer {name}: no pin or label datatype in the layer map")
        continue
    gds_boxes[name] = []
    for shape in shapes_on(pin_layer[name], False):
        box = edges(shape.bbox())
        if not (shape.is_box() or (shape.is_polygon() and shape.polygon.is_box())):
            mismatches.append(f"pin shape on {name} at {show(box)} is no rectangle")
        gds_boxes[name].append([box, None])
    gds_labels[name] = [(shape.text_string, shape.text_pos.x, shape.text_pos.y)
                        for shape in shapes_on(label_layer[name], True)]

matched = 0
for name, shapes in sorted(pins.items()):
    labelled = False
    for layer, box in shapes:
        found = [entry for entry in gds_boxes.get(layer, []) if entry[1] is None and near(entry[0], box)]
        if not found:
            mismatches.append(f"pin {name}: LEF {layer} {show(box)} has no pin shape in the GDS")
            continue
        found[0][1] = name
        left, bottom, right, top_edge = found[0][0]
        inside = [text for text, x, y in gds_labels[layer] if left <= x <= right and bottom <= y <= top_edge]
        strangers = sorted(set(text for text in inside if text != name))
        if strangers:
            mismatches.append(f"pin {name}: the GDS shape {show(found[0][0])} on {layer} is labelled "
                              f"{', '.join(strangers)}")
            continue
        labelled = labelled or name in inside
        matched += 1
    if not labelled:
        mismatches.append(f"pin {name}: no {name} label in the GDS lies on its shapes")
for layer, entries in sorted(gds_boxes.items()):
    for box, owner in entries:
        if owner is None:
            mismatches.append(f"GDS pin shape on {layer} at {show(box)} matches no LEF pin")
for layer, labels in sorted(gds_labels.items()):
    for text, x, y in labels:
        if text not in pins:
            mismatches.append(f"GDS label {text} on {layer} at ({x / units:.3f} {y / units:.3f}) names no LEF pin")
gds_shapes = sum(len(entries) for entries in gds_boxes.values())
verdict = "PASS" if matched == lef_shapes and gds_shapes == lef_shapes else "FAIL"
print(f"{verdict}  pins: {matched} of {lef_shapes} LEF shapes match a GDS pin shape, of {gds_shapes} on the pin layers")

# VERDICT
if mismatches:
    for mismatch in mismatches[:args.show]:
        print(f"  {mismatch}")
    print(f"LEF GDS FAIL: {len(mismatches)} mismatches")
    sys.exit(1)
print(f"LEF GDS PASS: {len(pins)} pins, {lef_shapes} shapes, size and boundary within {tolerance} dbu")
