import re
import sys
import pya


# KLayout ends with status 0 on SystemExit with a message, so failures leave through sys.exit(1).
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


# INPUTS
# Given with klayout -rd: def_file, lef_files (separated by spaces), rtl_file, picture (placement, clock or added),
# png and width in pixels. The added picture also takes start_def, the layout that an ECO started from.
picture_width = int(width)
if picture not in ("placement", "clock", "added"):
    fail(f"pictures: no picture named {picture}")

UNIT_COLORS = [0xe6194b, 0x3cb44b, 0xffe119, 0x4363d8, 0xf58231, 0x911eb4, 0x46f0f0, 0xf032e6, 0xbcf60c,
               0xfabebe, 0x008080, 0xe6beff, 0x9a6324, 0xfffac8, 0xaaffc3, 0x808000, 0xffd8b1, 0x00a0ff]
SMALL_UNIT = 20                   # cells; units below this share one colour
CLOCK_COLORS = {"core_clk": 0xff8c00, "l1_clk": 0x00e5ff, "l5_clk": 0xff40ff, "host_clk": 0x40ff40,
                "scan_clk": 0xffff00}
BUFFER_CELL = re.compile(r"__(clk)?(buf|inv|dlygate|clkdlybuf)")
CLOCK_GATE_CELL = re.compile(r"__sdlclkp_")
SKIPPED_CELL = re.compile(r"__(tapvpwrvgnd|fill|decap)_")

# LEF SIZES
sizes = {}
blocks = set()
for path in lef_files.split():
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))

# UNITS
units = []
with open(rtl_file) as rtl:
    for line in rtl:
        found = re.match(r"\s*[A-Za-z]\w*\s+(?:#\(.*\)\s*)?(u_\w+)\s*\(", line)
        if found:
            units.append(found.group(1))
if not units:
    fail(f"pictures: no unit instance found in {rtl_file}")

# DEF
# Components are read whole; nets only for the clock picture, as connections and the text of their routes.
scale = None
die = None
cells = {}
nets = {}
net_of_pin = {}
section = None
statement = []
with open(def_file) as layout_def:
    for line in layout_def:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                scale = int(words[3])
            elif words[0] == "DIEAREA":
                die = pya.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "NETS" and picture == "clock":
                section = "nets"
            continue
        if words[0] == "END":
            if section == "nets" or picture != "clock":
                break
            section = None
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if section == "components":
            found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not found:
                fail(f"pictures: unplaced or unread component: {text[:120]}")
            name, master, x, y, orient = found.groups()
            cells[name] = (master, int(x), int(y), orient)
        else:
            name = text.split()[1]
            head, plus, routes = text.partition(" + ")
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            nets[name] = (pins, plus + routes)
            for inst, pin in pins:
                net_of_pin[(inst, pin)] = name
if scale is None or die is None or not cells:
    fail(f"pictures: {def_file} has no units, die area or components")
if picture == "clock" and not nets:
    fail(f"pictures: {def_file} has no nets")


def cell_box(name):
    master, x, y, orient = cells[name]
    if master not in sizes:
        fail(f"pictures: no LEF size for {master}")
    w, h = (round(value * scale) for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return pya.Box(x, y, x + w, y + h)


def unit_of(name):
    found = re.match(r"(u_\w+)", name.replace("\\", ""))
    return found.group(1) if found and found.group(1) in units else None


# DRAWING
layout = pya.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("picture")
layers = []


def layer(fill, frame=None, filled=True, line_width=1):
    index = layout.layer(len(layers) + 1, 0)
    layers.append((index, fill, fill if frame is None else frame, filled, line_width))
    return top.shapes(index)


def label(shapes, text, x, y):
    shapes.insert(pya.Text(text, pya.Trans(pya.Point(x, y))))


um = scale
legend_x = die.right + 60 * um
legend_width = 750 * um
row_pitch = 60 * um
swatch = 36 * um
legend_text = layer(0xffffff)
frame = die.enlarged(20 * um, 20 * um)
frame.right = legend_x + legend_width

macro_outline = layer(0x000000, 0xd0d0d0, filled=False, line_width=2)
macros = [name for name, (master, *rest) in cells.items() if master in blocks]
for name in macros:
    macro_outline.insert(cell_box(name))

if picture == "placement":
    # PLACEMENT BY UNIT
    counts = {unit: 0 for unit in units}
    placed = {}
    for name, (master, *rest) in cells.items():
        if name in macros or SKIPPED_CELL.search(master):
            continue
        unit = unit_of(name)
        if unit:
            counts[unit] += 1
        placed[name] = unit
    large = [unit for unit in units if counts[unit] >= SMALL_UNIT]
    small = [unit for unit in units if 0 < counts[unit] < SMALL_UNIT]
    if len(large) + 1 > len(UNIT_COLORS):
        fail(f"pictures: {len(large)} units but {len(UNIT_COLORS)} colours")
    entries = [(unit, UNIT_COLORS[index]) for index, unit in enumerate(large)]
    if small:
        pooled = sorted(set(re.sub(r"_(core|l1|l5|host)_", "_*_", unit) for unit in small))
        entries.append((", ".join(pooled), UNIT_COLORS[len(large)]))
    entries.append(("top level and layout steps", 0x707070))
    shapes_of = {}
    for (text, color) in entries:
        shapes_of[text] = layer(color)
    for unit in small:
        shapes_of[unit] = shapes_of[entries[len(large)][0]]
    for name, unit in placed.items():
        shapes_of[unit if unit else "top level and layout steps"].insert(cell_box(name))
    entries.append(("SRAM macros", None))
    title = "trk placement by unit"
elif picture == "clock":
    # CLOCK TREES
    # Each clock is followed from its pin through buffers, inverters and the SRAM clock gates to the registers and
    # macros. The functional clocks also pass their clock mux, while scan_clk stops at the muxes, so its own part is
    # the feeds into them.
    tree_nets = {}
    tree_cells = set()
    for clock in CLOCK_COLORS:
        start = net_of_pin.get(("PIN", clock))
        if start is None:
            fail(f"pictures: no net on pin {clock}")
        mux = None if clock == "scan_clk" else f"u_{clock[:-4]}_clk_mux.u_mux"
        pending = [start]
        while pending:
            net = pending.pop()
            if net in tree_nets:
                continue
            tree_nets[net] = clock
            for inst, pin in nets[net][0]:
                if inst == "PIN" or inst not in cells:
                    continue
                if inst == mux or (pin == "A" and BUFFER_CELL.search(cells[inst][0])) \
                        or (pin == "CLK" and CLOCK_GATE_CELL.search(cells[inst][0])):
                    tree_cells.add(inst)
                    for output in ("X", "Y", "GCLK"):
                        if (inst, output) in net_of_pin:
                            pending.append(net_of_pin[(inst, output)])
        if clock != "scan_clk" and mux not in tree_cells:
            fail(f"pictures: {clock} does not reach {mux}")

    faint = layer(0x383838)
    for name, (master, *rest) in cells.items():
        if name not in macros and not SKIPPED_CELL.search(master):
            faint.insert(cell_box(name))

    wire_width = 5 * um
    wires = {clock: layer(color) for clock, color in CLOCK_COLORS.items()}
    for net, clock in tree_nets.items():
        tokens = nets[net][1].replace("(", " ( ").replace(")", " ) ").split()
        path = []
        x = y = None
        index = 0
        skip_group = False
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "NEW", "VIRTUAL"):
                if len(path) > 1:
                    wires[clock].insert(pya.Path(path, wire_width))
                path = []
            elif token == "RECT":
                skip_group = True
            elif token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                index = end
                if skip_group:
                    skip_group = False
                else:
                    x = x if values[0] == "*" else int(values[0])
                    y = y if values[1] == "*" else int(values[1])
                    path.append(pya.Point(x, y))
            index += 1
        if len(path) > 1:
            wires[clock].insert(pya.Path(path, wire_width))

    buffers = layer(0xffffff)
    marker = 7 * um
    for name in tree_cells:
        center = cell_box(name).center()
        buffers.insert(pya.Box(center.x - marker, center.y - marker, center.x + marker, center.y + marker))
    print(f"pictures: {len(tree_nets)} clock nets, {len(tree_cells)} clock tree cells")
    entries = [(clock, color) for clock, color in CLOCK_COLORS.items()]
    entries[-1] = ("scan_clk feeds", CLOCK_COLORS["scan_clk"])
    entries.append(("clock tree cells", 0xffffff))
    entries.append(("SRAM macros", None))
    title = "trk clock trees"

if picture == "added":
    # CELLS ADDED BY AN ECO
    start_cells = set()
    with open(start_def) as start:
        inside = False
        for line in start:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                start_cells.add(line.split()[1])
    if not start_cells:
        fail(f"pictures: {start_def} has no components")
    faint = layer(0x383838)
    added = []
    for name, (master, *rest) in cells.items():
        if name in macros or SKIPPED_CELL.search(master):
            continue
        if name in start_cells:
            faint.insert(cell_box(name))
        else:
            added.append(name)
    if not added:
        fail("pictures: the layout has no cell that its start lacks")
    marks = layer(0xff3030)
    diodes = layer(0x40c0ff)
    marker = 4 * um
    for name in added:
        center = cell_box(name).center()
        shapes = diodes if "__diode_" in cells[name][0] else marks
        shapes.insert(pya.Box(center.x - marker, center.y - marker, center.x + marker, center.y + marker))
    print(f"pictures: {len(added)} cells added to the start layout")
    entries = [("cells added by the ECO", 0xff3030), ("antenna diodes added", 0x40c0ff),
               ("release 1.4 cells", 0x383838), ("SRAM macros", None)]
    title = "trk SRAM test bypass"

# LEGEND
swatches = {}
y = die.top - row_pitch
label(legend_text, title, legend_x, y)
for text, color in entries:
    y -= row_pitch
    box = pya.Box(legend_x, y, legend_x + 50 * um, y + swatch)
    if color is None:
        macro_outline.insert(box)
    else:
        if color not in swatches:
            swatches[color] = layer(color)
        swatches[color].insert(box)
    label(legend_text, text, legend_x + 80 * um, y)

# IMAGE
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#ffffff")
view.show_layout(layout, False)
view.clear_layers()
for index, fill, frame_color, filled, line_width in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame_color
    properties.dither_pattern = 0 if filled else 1
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
height = round(picture_width * frame.height() / frame.width())
view.save_image_with_options(png, picture_width, height, 0, 1, 0, frame.to_dtype(layout.dbu), False)
print(f"pictures: {picture} picture of {len(cells)} components written to {png}, {picture_width} x {height}")
