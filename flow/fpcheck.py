import argparse
import glob
import os
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--placed")
parser.add_argument("--floorplan")
parser.add_argument("--config", default="signoff/trk.common.toml")
args = parser.parse_args()
floorplan_def = args.floorplan or os.path.join(args.build, "floorplan", "trk.def")
placed_def = args.placed or os.path.join(args.build, "place", "trk.def")

failures = []


def check(name, good, detail):
    print(f"{'PASS' if good else 'FAIL'}  {name}: {detail}")
    if not good:
        failures.append(name)


# SETTINGS
settings = {}
for line in open(args.settings):
    match = re.match(r"set (\w+) (.+?)\s*(;#.*)?$", line)
    if match:
        settings[match.group(1)] = match.group(2).strip("{}")
utilization = float(settings["utilization"])
die_aspect = float(settings["die_aspect"])
margin_x = float(settings["core_margin_x"])
margin_y = float(settings["core_margin_y"])
halo = float(settings["macro_halo"])
spacing = float(settings["macro_spacing"])
chains_wanted = int(settings["scan_chains"])
chain_limit = int(settings["scan_max_length"])
tap_cell = settings["tap_cell"]

# VIEWS
kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
sizes = {}
pins_of = {}
for lef in [os.path.join(kit, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef")] + glob.glob(os.path.join(args.build, "kit", "*.lef")):
    for macro in re.finditer(r"^\s*MACRO (\S+)(.*?)^\s*END\s+\1", open(lef).read(), re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
        sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
        pins_of[macro.group(1)] = re.findall(r"^\s*PIN (\S+)", macro.group(2), re.M)
if not sizes:
    sys.exit("fpcheck: no LEF views found")


def read_def(path):
    if not os.path.exists(path):
        sys.exit(f"fpcheck: {path} is missing")
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)([^;]*);", section, re.M):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            components[name] = (master, float(place.group(1)) / units, float(place.group(2)) / units, place.group(3))
        else:
            components[name] = (master, None, None, None)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        layers = re.findall(r"LAYER (\w+)", block)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if place:
            pins.setdefault(name, []).append((layers[0], float(place.group(1)) / units, float(place.group(2)) / units))
    blockages = [[float(value) / units for value in box] for box in
                 re.findall(r"- PLACEMENT \+ SOFT\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    regions = {name: [float(value) / units for value in box] for name, *box in
               re.findall(r"^\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ TYPE FENCE", text, re.M)}
    members = {}
    for name, master, x, y, region in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) \S+ \+ REGION (\S+) ;", text, re.M):
        members.setdefault(region, []).append((name, master, float(x) / units, float(y) / units))
    return text, units, die, components, pins, blockages, regions, members


def box_of(component):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# FLOORPLAN
text, units, die, components, pins, blockages, regions, members = read_def(floorplan_def)
core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
core_area = (core[2] - core[0]) * (core[3] - core[1])
used = sum(sizes[master][0] * sizes[master][1] for master, *_ in components.values() if master != tap_cell)
check("utilization", abs(used / core_area - utilization) <= 0.01,
      f"{100 * used / core_area:.2f}% of the core at the floorplan, target {100 * utilization:.0f}% within 1 point")
aspect = (die[2] - die[0]) / (die[3] - die[1])
check("aspect", abs(aspect - die_aspect) <= 0.005, f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, width over height {aspect:.3f}")

# PLACED DESIGN
text, units, die, components, pins, blockages, regions, members = read_def(placed_def)
macros = {name: value for name, value in components.items() if value[0].startswith("sky130_sram_")}
check("macros", len(macros) == 9, f"{len(macros)} SRAM macros placed")


def bank_order(prefix):
    names = [name for name in macros if name.startswith(prefix) and "2kbyte" in macros[name][0]]
    return sorted(names, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])


ring_l1 = bank_order("u_ring_l1")
ring_l5 = bank_order("u_ring_l5")
contexts = sorted(name for name in macros if "1kbyte" in macros[name][0])
north = ring_l5[:4]
corners = ring_l1[:1] + ring_l5[4:]
for name in north:
    good = macros[name][3] in ("N", "FN") and abs(box_of(macros[name])[3] - core[3]) < 0.01
    check(f"orientation {name}", good, f"{macros[name][3]}, top at {box_of(macros[name])[3]:.2f}: north row, port 0 facing south, flush with the core top")
for name, side in zip(corners, (0, 2)):
    box = box_of(macros[name])
    good = macros[name][3] in ("FS", "S") and abs(box[1] - core[1]) < 0.01 and abs(box[side] - core[side]) < 0.01
    check(f"orientation {name}", good, f"{macros[name][3]}, bottom at {box[1]:.2f}: south corner, port 0 facing north, flush with the core bottom and side")
for name in ring_l1[1:]:
    box = box_of(macros[name])
    across = box_of(macros[ring_l1[0]])
    good = macros[name][3] == "N" and abs(box[0] - core[0]) < 0.01 and box[1] > across[3]
    check(f"orientation {name}", good, f"{macros[name][3]}, bottom at {box[1]:.2f}: west edge above L1 bank 0, port 0 facing south into the lane channel")
for name in contexts:
    box = box_of(macros[name])
    good = macros[name][3] == "N" and box[0] >= core[0] + 2 * (core[2] - core[0]) / 3 - (box[2] - box[0])
    check(f"orientation {name}", good, f"{macros[name][3]} at x {box[0]:.1f}: context RAM in the east third")

# KEEP-OUTS
boxes = {name: box_of(value) for name, value in macros.items()}
names = sorted(boxes)
for index, first in enumerate(names):
    for second in names[index + 1:]:
        a, b = boxes[first], boxes[second]
        gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
        if gap < spacing - 0.01:
            check("spacing", False, f"{first} and {second} are {gap:.1f} um apart")
for row in (north,):
    for left, right in zip(row, row[1:]):
        a, b = boxes[left], boxes[right]
        covered = any(box[0] <= a[2] + 0.01 and box[2] >= b[0] - 0.01 for box in blockages)
        check(f"channel {left}", covered, "soft blockage over the channel to the next macro")
intruders = 0
for name, value in components.items():
    if value[0].startswith("sky130_sram_") or value[1] is None:
        continue
    box = box_of(value)
    for macro in boxes.values():
        if box[0] < macro[2] + halo - 0.01 and macro[0] - halo + 0.01 < box[2] and box[1] < macro[3] + halo - 0.01 and macro[1] - halo + 0.01 < box[3]:
            intruders += 1
            break
check("halos", intruders == 0, f"{intruders} cells inside the {halo:g} um halo of a macro")

# LANE FENCE
# Both lanes' registers and clock muxes lie in one fence by the west pins, with the cells that joined it.
fence = regions.get("lane_fence")
inside = members.get("lane_fence", [])
lane_flops = [name for name, master, x, y in inside if re.match(r"u_l[15]_(frontend|fifo)", name) and "__s" in master]
strays = [name for name, master, x, y in inside
          if not (fence and fence[0] - 0.01 <= x and fence[1] - 0.01 <= y and x + sizes[master][0] <= fence[2] + 0.01
                  and y + sizes[master][1] <= fence[3] + 0.01)]
check("lane fence", fence is not None and len(lane_flops) >= 2 * 300 and not strays,
      f"{len(inside)} cells in it, {len(lane_flops)} of them lane scan flops, {len(strays)} outside its box"
      + (f" ({' '.join(strays[:4])})" if strays else ""))

# PIN SIDES
west = re.compile(r"^(l1_|l5_)")
east = re.compile(r"^(res_|host_)")
south_pins = re.compile(r"^(core_clk|scan_clk|core_rst_n|scan_mode|scan_en|scan_in|scan_out)")
channel = (boxes[ring_l1[0]][2], boxes[ring_l5[4]][0])
wrong = []
for name, places in pins.items():
    for layer, x, y in places:
        if name in ("vccd1", "vssd1"):
            if layer != "met5" or not (x < core[0] or x > core[2]):
                wrong.append(name)
        elif west.match(name) and not x < core[0]:
            wrong.append(name)
        elif east.match(name) and not x > core[2]:
            wrong.append(name)
        elif south_pins.match(name) and not (y < core[1] and channel[0] < x < channel[1]):
            wrong.append(name)
check("pin sides", not wrong, f"{len(pins)} pins, on the wrong side: {' '.join(sorted(set(wrong))[:8]) or 'none'}")

# ROUTING LAYERS
signal_layers = settings["signal_layers"]
bad_layers = sorted({layer for name, places in pins.items() if name not in ("vccd1", "vssd1") for layer, x, y in places
                     if layer not in ("met1", "met2", "met3", "met4")})
check("routing layers", signal_layers == "met1-met4" and not bad_layers,
      f"signals on {signal_layers}, signal pins on other layers: {' '.join(bad_layers) or 'none'}")

# SUPPLY FEEDS
feeds = {}
for line in open(os.path.join(args.build, "pdn", "feeds.txt")):
    net, layer, x, y = line.split()
    feeds.setdefault(net, set()).add((layer, round(float(x), 2), round(float(y), 2)))
at_edges = all(x < die[0] + 10 or x > die[2] - 10 for points in feeds.values() for layer, x, y in points)
sources = tomllib.load(open(args.config, "rb")).get("power", {}).get("sources", {})
listed = {net: {(layer, round(x, 2), round(y, 2)) for layer, x, y in points} for net, points in sources.items()}
check("feeds", at_edges and feeds and listed == feeds,
      f"{sum(len(points) for points in feeds.values())} feed points at the west and east edges, "
      f"{'the same as' if listed == feeds else 'unlike'} the power sources of {args.config}")

# SCAN CHAINS
nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
net_of = {}
members = {}
for block in nets_section.split(";\n"):
    match = re.match(r"\s*- (\S+)", block)
    if not match:
        continue
    connections = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
    members[match.group(1)] = connections
    for connection in connections:
        net_of[connection] = match.group(1)
def next_stop(net, chain):
    """The scan data pin, lockup latch or scan output that a net reaches through buffers and inverters."""
    waiting, seen = [net], set()
    while waiting:
        net = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        if ("PIN", f"scan_out[{chain}]") in members[net]:
            return ("out", None)
        for instance, pin in members[net]:
            master = components.get(instance, ("",))[0]
            if pin == "SCD":
                return ("flop", instance)
            if pin == "D" and "__dlx" in master:
                return ("latch", instance)
            kind = re.match(r"sky130_fd_sc_hd__(bufinv|clkinvlp|clkinv|inv|clkbuf|clkdlybuf4s|buf|dlygate|dlymetal)", master)
            if pin == "A" and kind:
                output = (instance, "Y" if kind.group(1) in ("bufinv", "clkinvlp", "clkinv", "inv") else "X")
                if output in net_of:
                    waiting.append(net_of[output])
    return None


lengths = []
for chain in range(chains_wanted):
    net = net_of.get(("PIN", f"scan_in[{chain}]"))
    flops = 0
    while net:
        stop = next_stop(net, chain)
        if stop is None:
            flops = -1
            break
        if stop[0] == "out":
            break
        flops += stop[0] == "flop"
        net = net_of.get((stop[1], "Q"))
        if flops > len(components):
            flops = -1
            break
    lengths.append(flops if net else -1)
scan_flops = sum(1 for value in components.values() if re.match(r"sky130_fd_sc_hd__s(e)?df", value[0]))
complete = min(lengths) > 0 and sum(lengths) == scan_flops
even = complete and (max(lengths) - min(lengths)) <= 0.1 * max(lengths)
check("scan chains", complete and even and max(lengths) <= chain_limit,
      f"{len(lengths)} chains of {' '.join(str(length) for length in lengths)} flops, {scan_flops} scan flops placed")

if failures:
    print(f"fpcheck: FAIL ({len(failures)} of the checks above)")
    sys.exit(1)
print("fpcheck: PASS")
