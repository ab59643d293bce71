import argparse
import hashlib
import json
import os
import re
import sys
import tomllib
from collections import Counter
from decimal import ROUND_HALF_UP, Decimal

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
MODES = ("func", "shift", "capture")
MODE_CLOCKS = {"func": ("core_clk", "l1_clk", "l5_clk", "host_clk"), "shift": ("scan_clk",), "capture": ("scan_clk",)}
EDGES = ("west", "east", "south", "north")

# Port groups as the interface sessions name them: direction seen from the block, ports, text
INTERFACES = (
    ("l1_in", "in", r"l1_data\[\d+\]|l1_epoch", "L1 lane (l1_data, l1_epoch)"),
    ("l5_in", "in", r"l5_data\[\d+\]|l5_epoch", "L5 lane (l5_data, l5_epoch)"),
    ("result_in", "in", r"res_ready", "Result stream in (res_ready)"),
    ("result_out", "out", r"res_valid|res_last|res_data\[\d+\]", "Result stream out (res_valid, res_last, res_data)"),
    ("host_in", "in", r"host_req|host_we|host_addr\[\d+\]|host_wdata\[\d+\]",
     "Register port in (host_req, host_we, host_addr, host_wdata)"),
    ("host_out", "out", r"host_ack|host_rdata\[\d+\]", "Register port out (host_ack, host_rdata)"),
    ("scan_in", "in", r"scan_in\[\d+\]", "Scan in (scan_in)"),
    ("scan_out", "out", r"scan_out\[\d+\]", "Scan out (scan_out)"),
    ("reset_in", "in", r"(core|l1|l5|host)_rst_n", "Resets (core_rst_n, l1_rst_n, l5_rst_n, host_rst_n)"),
)
SESSION_GROUPS = [group for group, direction, _, _ in INTERFACES if direction == "in"] + ["sram_in", "sram_out"]

# Our timer and the sign-off's may differ by a few picoseconds on the same path.
AGREEMENT_NS = 0.01

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True)
parser.add_argument("--commit", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--database", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--logs", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--limits", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

problems = []


def problem(text):
    problems.append(text)


def finish():
    if problems:
        for text in problems:
            print(f"FAIL {text}")
        print(f"TABLES FAIL: {len(problems)} problems, {args.out} not written")
        sys.exit(1)


if not args.run.strip():
    problem("no run named")


def um(value):
    return Decimal(value).quantize(Decimal("0.001"), rounding=ROUND_HALF_UP)


def ns(value):
    return "none" if value is None else f"{value:.3f}"


# LAYOUT
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def parse_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token in ("DIRECTION", "USE"):
            pin[token.lower()] = tokens[index + 1]
            index += 2
            continue
        if token == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif token == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            at = tokens.index("(", index)
            numbers = [tokens[at + 1], tokens[at + 2], tokens[at + 5], tokens[at + 6]]
            if tokens[at + 3] != ")" or tokens[at + 4] != "(" or tokens[at + 7] != ")":
                raise ValueError("a LAYER shape is not a rectangle")
            port["shapes"].append((tokens[index + 1], *map(int, numbers)))
            index = at + 8
            continue
        elif token in ("PLACED", "FIXED", "COVER"):
            if port is None or tokens[index + 1] != "(":
                raise ValueError(f"{token} without a port shape")
            port["place"] = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            index += 6
            continue
        elif token in ("POLYGON", "VIA"):
            raise ValueError(f"{token} shapes are not handled")
        index += 1
    return pin


def place_port(port, units, die):
    """Absolute rectangle, centre in half database units, and the die edges that the shape touches."""
    if len(port["shapes"]) != 1 or port["place"] is None:
        placement = "no" if port["place"] is None else "a"
        raise ValueError(f"a port has {len(port['shapes'])} shapes and {placement} placement")
    layer, x1, y1, x2, y2 = port["shapes"][0]
    x, y, orientation = port["place"]
    if orientation not in ORIENTATIONS:
        raise ValueError(f"orientation {orientation} is unknown")
    corners = [ORIENTATIONS[orientation](*point) for point in ((x1, y1), (x2, y2))]
    left = x + min(point[0] for point in corners)
    right = x + max(point[0] for point in corners)
    bottom = y + min(point[1] for point in corners)
    top = y + max(point[1] for point in corners)
    die_left, die_bottom, die_right, die_top = die
    touches = [edge for edge, hit in zip(EDGES, (left == die_left, right == die_right, bottom == die_bottom,
                                                 top == die_top)) if hit]
    if left < die_left or right > die_right or bottom < die_bottom or top > die_top:
        raise ValueError("the shape lies partly outside the die")
    return {"layer": layer, "centre2": (left + right, bottom + top), "touches": touches,
            "size": (right - left, top - bottom)}


def read_def(path):
    digest = hashlib.sha256()
    design = {"units": None, "die": None, "declared": None, "pins": None, "masters": Counter()}
    section = None
    pin_lines = []
    with open(path, "rb") as stream:
        for raw in stream:
            digest.update(raw)
            if section == "components":
                if raw.startswith(b"END COMPONENTS"):
                    section = None
                else:
                    found = re.match(rb"\s*-\s+\S+\s+(\S+)", raw)
                    if found:
                        design["masters"][found.group(1).decode()] += 1
                continue
            if section == "pins":
                if raw.startswith(b"END PINS"):
                    section = None
                    design["pins"] = " ".join(pin_lines)
                else:
                    pin_lines.append(raw.decode().strip())
                continue
            if raw.startswith(b"UNITS DISTANCE MICRONS"):
                design["units"] = int(raw.split()[3])
            elif raw.startswith(b"DIEAREA"):
                numbers = [int(value) for value in re.findall(rb"-?\d+", raw)]
                if len(numbers) != 4:
                    problem(f"{path}: the die area is not a rectangle: {raw.decode().strip()}")
                else:
                    design["die"] = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                     max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            elif raw.startswith(b"COMPONENTS "):
                section = "components"
            elif raw.startswith(b"PINS "):
                section = "pins"
                design["declared"] = int(raw.split()[1])
    design["sha256"] = digest.hexdigest()
    return design


design = read_def(args.def_file)
if design["units"] is None:
    problem(f"{args.def_file}: no UNITS DISTANCE MICRONS line")
if design["die"] is None:
    problem(f"{args.def_file}: no DIEAREA line")
if design["pins"] is None:
    problem(f"{args.def_file}: no PINS section")
finish()

units = design["units"]
signal_pins = []
supply_ports = {}
statements = [text.strip() for text in design["pins"].split(";") if text.strip()]
if len(statements) != design["declared"]:
    problem(f"{args.def_file}: PINS declares {design['declared']} pins and holds {len(statements)}")
for statement in statements:
    if not statement.startswith("- "):
        problem(f"{args.def_file}: unparsed PINS statement: {statement[:80]}")
        continue
    try:
        pin = parse_pin(statement)
        if pin["use"] in ("POWER", "GROUND"):
            supply_ports[pin["name"]] = [place_port(port, units, design["die"]) for port in pin["ports"]]
            continue
        if len(pin["ports"]) != 1:
            raise ValueError(f"a signal pin with {len(pin['ports'])} ports")
        placed = place_port(pin["ports"][0], units, design["die"])
        if pin["direction"] not in ("INPUT", "OUTPUT"):
            raise ValueError(f"direction {pin['direction']}")
        placed["name"] = pin["name"]
        placed["direction"] = pin["direction"].lower()
        signal_pins.append(placed)
    except (ValueError, IndexError) as error:
        problem(f"{args.def_file}: pin {statement.split()[1]}: {error}")
for placed in signal_pins + [port for ports in supply_ports.values() for port in ports]:
    if len(placed["touches"]) != 1:
        problem(f"{args.def_file}: a pin shape of {placed.get('name', 'a supply pin')} touches "
                f"{len(placed['touches'])} die edges, not one")
finish()


def along(placed):
    """Position along the pin's edge, in half database units."""
    return placed["centre2"][1] if placed["touches"][0] in ("west", "east") else placed["centre2"][0]


signal_pins.sort(key=lambda placed: (EDGES.index(placed["touches"][0]), along(placed), placed["name"]))

# SUPPLY FEEDS
# The pins must be the feed points that the IR-drop analysis of the sign-off configuration assumed.
with open(args.config, "rb") as stream:
    config = tomllib.load(stream)
sources = config.get("power", {}).get("sources", {})
if not sources:
    problem(f"{args.config} gives no [power] sources")
for net in sorted(set(sources) | set(supply_ports)):
    feeds = Counter((layer, 2 * round(x * units), 2 * round(y * units)) for layer, x, y in sources.get(net, []))
    pins = Counter((port["layer"], *port["centre2"]) for port in supply_ports.get(net, []))
    if feeds != pins:
        problem(f"supply {net}: {sum((pins - feeds).values())} DEF pins are no feed point in {args.config}, and "
                f"{sum((feeds - pins).values())} feed points have no DEF pin")

# SIGN-OFF REPORT
report_path = os.path.join(args.signoff, "report.json")
with open(report_path) as stream:
    report = json.load(stream)
figures = report.get("figures", {})
# The ECO's report also names the DEF that its frozen comparison starts from, so the DEF given is taken by its path
# where the report names it.
checked = [path for path in report.get("inputs", {}) if os.path.normpath(path) == os.path.normpath(args.def_file)]
if not checked:
    checked = [path for path in report.get("inputs", {}) if path.endswith("/finish/" + os.path.basename(args.def_file))]
if len(checked) != 1:
    problem(f"{report_path} names {len(checked)} finished DEFs among its inputs, not one")
elif report["inputs"][checked[0]] != design["sha256"]:
    problem(f"{args.def_file} is not the DEF that {report_path} judged ({checked[0]})")


needed = ["power_mw"] + [f"{name}_power_mw" for name in ("internal", "switching", "leakage", "clock", "sequential",
                                                            "combinational", "macro", "pad")]
needed += [f"{check}_slack_{mode}_{corner}_ns" for check in ("setup", "hold") for mode in MODES for corner in CORNERS]
needed += [f"clock_arrival_{clock}_{mode}_{corner}_ns" for mode in MODES for clock in MODE_CLOCKS[mode]
           for corner in CORNERS]
for name in needed:
    if not isinstance(figures.get(name), (int, float)):
        problem(f"{report_path} has no figure {name}")

drops = []
for item in report.get("checks", {}).get("ir", {}).get("items", []):
    rail = re.match(r"^drop/(\w+)$", item.get("name", ""))
    text = re.match(r"^(\d+\.?\d*) % \(at most (\d+\.?\d*)\), (\d+\.?\d*) mV at (\S+) \(([\d.]+), ([\d.]+)\)$",
                    item.get("text", ""))
    if rail and text:
        drops.append([rail.group(1), f"{float(text.group(1)):.3f}", f"{float(text.group(3)):.2f}",
                      f"``{text.group(4)}``", f"{text.group(5)}, {text.group(6)}", text.group(2)])
    elif rail:
        problem(f"{report_path}: unparsed IR-drop item: {item.get('text')}")
if len(drops) != 2:
    problem(f"{report_path}: {len(drops)} IR-drop rails, not two")
finish()


# CLOCK SESSIONS
LOG_TOOL_LINE = re.compile(r"^\[(INFO|WARNING) ")
DATABASE_LINE = re.compile(r"^database (\S+), mode (\w+), corner (\w+), parasitics (.+)$")


def session_lines(path, mode, corner):
    """The lines after the session's database line, tool messages aside; None when the session cannot be used."""
    if not os.path.isfile(path):
        problem(f"{path} does not exist")
        return None
    with open(path) as stream:
        lines = stream.read().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("database ")]
    if len(starts) != 1:
        problem(f"{path}: {len(starts)} database lines, not one")
        return None
    found = DATABASE_LINE.match(lines[starts[0]])
    spef = os.path.join(args.signoff, "parasitics", f"{corner}.spef")
    if not found:
        problem(f"{path}: unparsed line: {lines[starts[0]]}")
        return None
    if found.group(1) != args.database or found.group(2) != mode or found.group(3) != corner:
        problem(f"{path}: timed {found.group(1)} in mode {found.group(2)} at {found.group(3)}, "
                f"not {args.database} in mode {mode} at {corner}")
    if found.group(4) != f"read from {os.path.basename(spef)}":
        problem(f"{path}: parasitics {found.group(4)}, not read from {spef}")
    if not os.path.isfile(spef):
        problem(f"{spef} does not exist")
    return [line for line in lines[starts[0] + 1:] if not LOG_TOOL_LINE.match(line)]


CLOCK_ROW = re.compile(r"^(\w+)\s+(\d+)\s+(\d+)" + r"\s+(-?\d+\.\d+)" * 6 + r"$")
CLOCK_VERDICT = re.compile(r"^CLOCKS (PASS|FAIL|NOT MEASURED): mode (\w+), corner (\w+)")
RESULT_ROW = re.compile(r"^result-stream registers (\d+), core_clk (-?\d+\.\d+) to (-?\d+\.\d+) ns, "
                        r"window (\d+\.\d+) to (\d+\.\d+) ns$")
result_window = {}
clock_rows = {}
for mode in MODES:
    for corner in CORNERS:
        path = os.path.join(args.logs, f"clocks_{mode}_{corner}.log")
        lines = session_lines(path, mode, corner)
        if lines is None:
            continue
        rows = {}
        failures = {}
        verdict = None
        last_clock = None
        for line in lines:
            row = CLOCK_ROW.match(line)
            failed = re.match(r"^FAIL (\w+) (insertion delay|skew) ", line)
            window = RESULT_ROW.match(line)
            ended = CLOCK_VERDICT.match(line)
            if line.startswith("clock ") and line.split()[:3] == ["clock", "sinks", "macros"]:
                continue
            if line.startswith("clocks propagated through the tree") or re.match(r"^  (latest|earliest) +\S+$", line):
                continue
            static = re.match(r"^  static +(\d+) macro clock pins see no clock$", line)
            if static and last_clock in rows:
                rows[last_clock]["static"] = int(static.group(1))
                continue
            if re.match(r"^macro clock pins in use \d+$", line):
                continue
            if line.startswith("FAIL core_clk does not reach macro clock pin ") and mode == "func":
                failures.setdefault("core_clk", []).append("a macro pin without clock")
                continue
            if row and row.group(1) in MODE_CLOCKS[mode]:
                last_clock = row.group(1)
                values = [float(value) for value in row.groups()[3:]]
                rows[row.group(1)] = dict(zip(("sinks", "macros"), map(int, row.groups()[1:3])),
                                          **dict(zip(("min", "mean", "max", "skew", "limit", "skew_limit"), values)))
            elif failed and failed.group(1) in MODE_CLOCKS[mode]:
                failures.setdefault(failed.group(1), []).append(failed.group(2).split()[0] + " over")
            elif window and mode == "func":
                result_window[corner] = [int(window.group(1))] + [float(value) for value in window.groups()[1:]]
            elif line.startswith("FAIL ") and "result-stream register" in line and mode == "func":
                failures.setdefault("result window", []).append(line[5:])
            elif ended and ended.group(2) == mode and ended.group(3) == corner and verdict is None:
                verdict = ended.group(1)
            else:
                problem(f"{path}: unparsed line: {line}")
        if verdict is None:
            problem(f"{path}: no verdict, so the session did not finish")
        elif verdict == "NOT MEASURED":
            problem(f"{path}: the database has no clock tree, so nothing was measured")
        elif (verdict == "FAIL") != bool(failures):
            problem(f"{path}: verdict {verdict} with {sum(map(len, failures.values()))} failed limits")
        for clock in MODE_CLOCKS[mode]:
            if clock not in rows:
                problem(f"{path}: no figures for {clock}")
                continue
            rows[clock]["failures"] = failures.get(clock, [])
        if mode == "func" and corner in result_window:
            result_window[corner].append(failures.get("result window", []))
        elif mode == "func" and corner == "ss_100C_1v60":
            # The clock script judges the result-stream window at this corner (result_window_corner, scripts/limits.tcl).
            problem(f"{path}: no result-stream window")
        clock_rows[mode, corner] = rows

# INTERFACE SESSIONS
SLACK_LINE = re.compile(r"^slack (\w+) (setup|hold) (none|-?\d+\.\d+)(?: (\S+) to (\S+))?$")
READ_LINE = re.compile(r"^sram read (setup|hold) slack (-?\d+\.\d+) arc (-?\d+\.\d+) derate (\d+\.\d+) at (\S+)$")
session_slack = {}
sram_read = {}
for mode in MODES:
    for corner in CORNERS:
        path = os.path.join(args.logs, f"interfaces_{mode}_{corner}.log")
        lines = session_lines(path, mode, corner)
        if lines is None:
            continue
        measured = False
        for line in lines:
            slack = SLACK_LINE.match(line)
            read = READ_LINE.match(line)
            if line.startswith("clocks propagated through the tree"):
                continue
            if slack and slack.group(1) in SESSION_GROUPS:
                value = None if slack.group(3) == "none" else float(slack.group(3))
                session_slack[mode, corner, slack.group(1), slack.group(2)] = (value, slack.group(4), slack.group(5))
            elif read:
                sram_read[mode, corner, read.group(1)] = (float(read.group(2)), float(read.group(3)),
                                                         float(read.group(4)), read.group(5))
            elif mode in ("shift", "capture") and re.match(rf"^sram read (setup|hold) none: no macro is clocked in mode {mode}$", line):
                sram_read[mode, corner, line.split()[2]] = None
            elif line == f"INTERFACES MEASURED: mode {mode}, corner {corner}":
                measured = True
            else:
                problem(f"{path}: unparsed line: {line}")
        if not measured:
            problem(f"{path}: the session did not finish")
            continue
        for group in SESSION_GROUPS:
            for check in ("setup", "hold"):
                if (mode, corner, group, check) not in session_slack:
                    problem(f"{path}: no {check} slack for {group}")
        for check in ("setup", "hold"):
            if (mode, corner, check) not in sram_read:
                problem(f"{path}: no SRAM read arc for {check}")

# SIGN-OFF TIMING
# The sign-off keeps the worst path of every endpoint. An output's endpoint is its port, so its figure is exact.
# An input's figure is the worst endpoint whose worst path starts at the port, and our own session finds the port's
# worst path. Where the sign-off's worst path into that path's endpoint starts at the port too, the two must agree;
# where it starts elsewhere, the sign-off has no record of the port's path, so the port's figure is our session's,
# marked as such, and the sign-off's worst into that endpoint must be no better than it.
signoff_slack = {}
signoff_endpoint = {}
own_figure = set()
for mode in MODES:
    for corner in CORNERS:
        path = os.path.join(args.signoff, "timing", mode, corner, "sta.tsv")
        if not os.path.isfile(path):
            problem(f"{path} does not exist")
            continue
        rows = 0
        with open(path) as stream:
            for line in stream:
                if not line.startswith("slack\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7 or fields[1] not in ("max", "min") or not re.match(r"^-?\d+(\.\d+)?$", fields[4]):
                    problem(f"{path}: unparsed slack row: {line.strip()}")
                    continue
                rows += 1
                check = "setup" if fields[1] == "max" else "hold"
                slack, endpoint, startpoint = float(fields[4]), fields[5], fields[6]
                signoff_endpoint[mode, corner, check, endpoint] = (slack, startpoint)
                for group, direction, ports, _ in INTERFACES:
                    pin = startpoint if direction == "in" else endpoint
                    if re.fullmatch(ports, pin):
                        key = (mode, corner, group, check)
                        if key not in signoff_slack or slack < signoff_slack[key][0]:
                            signoff_slack[key] = (slack, startpoint, endpoint)
        if not rows:
            problem(f"{path} has no slack rows")
        for group, direction, ports, _ in INTERFACES:
            if direction != "in":
                continue
            for check in ("setup", "hold"):
                key = (mode, corner, group, check)
                ours, _, endpoint = session_slack.get(key, (None, None, None))
                theirs = signoff_slack.get(key, (None,))[0]
                if ours is None:
                    if theirs is not None:
                        problem(f"{mode} {corner} {group} {check}: our session finds no path from the ports, "
                                f"the sign-off's endpoint record {ns(theirs)} ns")
                    continue
                record = signoff_endpoint.get((mode, corner, check, endpoint))
                if record is None:
                    problem(f"{mode} {corner} {group} {check}: the sign-off has no record of {endpoint}, where our "
                            f"session's worst path from the ports ends")
                elif re.fullmatch(ports, record[1]):
                    if ours < theirs - AGREEMENT_NS:
                        problem(f"{mode} {corner} {group} {check}: our session finds {ns(ours)} ns from the ports, "
                                f"the sign-off's endpoint record {ns(theirs)} ns")
                elif record[0] > ours + AGREEMENT_NS:
                    problem(f"{mode} {corner} {group} {check}: our session finds {ns(ours)} ns from the ports to "
                            f"{endpoint}, worse than the sign-off's worst path into it, {ns(record[0])} ns from "
                            f"{record[1]}")
                elif theirs is None or ours < theirs:
                    signoff_slack[key] = session_slack[key]
                    own_figure.add(key)

# POWER
with open(args.limits, "rb") as stream:
    limits = tomllib.load(stream)
macro_mw = limits.get("power", {}).get("macro_mw", {})
allowance = sum(design["masters"][name] * power for name, power in macro_mw.items())
macro_count = sum(design["masters"][name] for name in macro_mw)
kinds = [figures[f"{name}_power_mw"] for name in ("internal", "switching", "leakage")]
groups = [figures[f"{name}_power_mw"] for name in ("clock", "sequential", "combinational", "macro", "pad")]
total = figures["power_mw"]
if abs(sum(groups) - total) > 0.01:
    problem(f"{report_path}: the power groups add up to {sum(groups):.3f} mW, not the total {total:.3f} mW")
if abs(total - sum(kinds) - allowance) > 0.01:
    problem(f"{report_path}: the total is {total - sum(kinds):.3f} mW above internal, switching and leakage, "
            f"not the {allowance:.3f} mW that power.macro_mw gives {macro_count} macros")
finish()

# TABLES
def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(map(str, widths)))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


run = args.run
out = [
    f"These tables are generated by ``make integration-tables`` at commit {args.commit} from the layout and sign-off "
    f"of {run}.",
    f"The pins come from ``{args.def_file}``, the figures from ``{report_path}`` (sign-off verdict "
    f"{report.get('verdict', 'none')}), and the clock and SRAM timing from our own timer sessions on "
    f"``{args.database}`` with the sign-off parasitics. Edits by hand are lost when it runs again.",
    "",
]

def begin(name):
    out.extend(["", f".. begin {name}", ""])


def end(name):
    out.extend([f".. end {name}", ""])



# Pins
begin("pins")
rows = []
for edge in EDGES:
    on_edge = [placed for placed in signal_pins if placed["touches"][0] == edge]
    if not on_edge:
        continue
    positions = [along(placed) for placed in on_edge]
    rows.append([edge, ", ".join(sorted({placed["layer"] for placed in on_edge})), len(on_edge),
                 um(Decimal(min(positions)) / (2 * units)), um(Decimal(max(positions)) / (2 * units))])
out += list_table(f"Signal pins per edge, {run} (positions along the edge in um, from the south-west corner)",
                  ["Edge", "Layers", "Pins", "First", "Last"], rows)
shapes = sorted({(placed["layer"], placed["size"]) for placed in signal_pins})
out += ["Pin shapes: " + ", ".join(f"{layer} {um(Decimal(width) / units)} by {um(Decimal(height) / units)} um"
                                  for layer, (width, height) in shapes) + ".", ""]
out += [f".. csv-table:: Signal pins, {run} (centres in um)", "   :header: Pin, Direction, Edge, Layer, x, y",
        "   :widths: 30 15 15 10 15 15", ""]
for placed in signal_pins:
    x2, y2 = placed["centre2"]
    out.append(f"   {placed['name']}, {placed['direction']}, {placed['touches'][0]}, {placed['layer']}, "
               f"{um(Decimal(x2) / (2 * units))}, {um(Decimal(y2) / (2 * units))}")
out += [""]
rows = []
for net, ports in sorted(supply_ports.items()):
    for edge in EDGES:
        on_edge = sorted((port for port in ports if port["touches"][0] == edge), key=along)
        if not on_edge:
            continue
        positions = [Decimal(along(port)) / (2 * units) for port in on_edge]
        steps = sorted({um(later - earlier) for earlier, later in zip(positions, positions[1:])})
        pitch = "none" if not steps else str(steps[0]) if len(steps) == 1 else f"{steps[0]} to {steps[-1]}"
        width, height = on_edge[0]["size"]
        rows.append([net, edge, ", ".join(sorted({port["layer"] for port in on_edge})), len(on_edge),
                     f"{um(Decimal(width) / units)} by {um(Decimal(height) / units)}",
                     f"{um(positions[0])} to {um(positions[-1])}", pitch])
out += list_table(f"Supply pins, {run} (um; they are the feed points of the sign-off's IR-drop analysis)",
                  ["Net", "Edge", "Layer", "Pins", "Shape", "Centres along the edge", "Pitch"], rows)
end("pins")

# Clocks
begin("clocks")
rows = []
for mode in MODES:
    for clock in MODE_CLOCKS[mode]:
        for corner in CORNERS:
            row = clock_rows[mode, corner][clock]
            verdict = "pass" if not row["failures"] else "FAIL: " + " and ".join(row["failures"])
            sinks = f"{row['sinks']}" + (f" ({row['static']} unclocked)" if row.get("static") else "")
            rows.append([clock, mode, corner, sinks, f"{row['min']:.3f}", f"{row['mean']:.3f}",
                         f"{row['max']:.3f}", f"{row['skew']:.3f}", f"{row['limit']:.2f} / {row['skew_limit']:.2f}",
                         verdict])
for corner in CORNERS:
    if corner in result_window:
        count, low, high, window_low, window_high, failed = result_window[corner]
        rows.append([f"core_clk, {count} result-stream registers", "func", corner, count, f"{low:.3f}", "",
                     f"{high:.3f}", "", f"{window_low:.2f} to {window_high:.2f}",
                     "pass" if not failed else "FAIL: outside the window"])
out += list_table(f"Clock insertion delay over the sinks, {run} (ns)",
                  ["Clock", "Mode", "Corner", "Sinks", "Min", "Mean", "Max", "Skew", "Limits", "Own check"], rows,
                  [12, 8, 14, 8, 8, 8, 8, 8, 12, 14])
end("clocks")

# Port budget references
begin("arrivals")
rows = []
for mode in MODES:
    for clock in MODE_CLOCKS[mode]:
        rows.append([clock, mode] + [f"{figures[f'clock_arrival_{clock}_{mode}_{corner}_ns']:.3f}"
                                     for corner in CORNERS])
out += list_table(f"Mean clock arrival at the registers, the reference of the port budgets, {run} (ns)",
                  ["Clock", "Mode"] + list(CORNERS), rows)
end("arrivals")

# Interfaces
begin("interfaces")
for mode in MODES:
    rows = []
    for group, _, _, text in INTERFACES:
        rows.append([text] + [ns(signoff_slack.get((mode, corner, group, check), (None,))[0])
                              + (" (own)" if (mode, corner, group, check) in own_figure else "")
                              for check in ("setup", "hold") for corner in CORNERS])
    out += list_table(f"Worst slack at the ports in {mode} mode, {run} (ns, sign-off timing; own: our session's "
                      f"path, whose endpoint's worst path in the sign-off starts elsewhere)",
                      ["Interface"] + [f"{check.capitalize()} {corner}" for check in ("setup", "hold")
                                       for corner in CORNERS], rows, [34, 11, 11, 11, 11, 11, 11])
rows = []
for mode in MODES:
    for corner in CORNERS:
        rows.append([mode, corner, f"{figures[f'setup_slack_{mode}_{corner}_ns']:.3f}",
                     f"{figures[f'hold_slack_{mode}_{corner}_ns']:.3f}"])
out += list_table(f"Worst slack of any path in the sign-off, {run} (ns)", ["Mode", "Corner", "Setup", "Hold"], rows)
end("interfaces")

# SRAM margins
begin("sram")
rows = []
for corner in CORNERS:
    for check in ("setup", "hold"):
        slack, arc, derate, pin = sram_read["func", corner, check]
        typical = arc / derate
        if check == "setup":
            limit = f"{derate + slack / typical:.2f}"
        else:
            zero = derate - slack / typical
            limit = f"{zero:.2f}" if zero > 0 else "none above 0"
        into = session_slack["func", corner, "sram_in", check][0]
        rows.append([corner, check, ns(into), f"{slack:.3f}", f"{arc:.3f}", f"{derate:.2f}", limit, f"``{pin}``"])
out += list_table(f"SRAM paths in func mode, {run} (ns, our own timer on the sign-off parasitics)",
                  ["Corner", "Check", "Into the macros", "Out of the macros", "Read arc on that path", "Derate",
                   "Derate at zero slack", "Read pin"], rows, [14, 8, 10, 10, 10, 8, 10, 30])
end("sram")

# Power and IR drop
begin("power")
rows = [[name, f"{figures[f'{key}_power_mw']:.2f}"] for name, key in
        (("Clock network", "clock"), ("Registers and latches", "sequential"), ("Other logic", "combinational"),
         ("SRAM macros", "macro"), ("Pads", "pad"))]
rows.append(["Total", f"{total:.2f}"])
out += list_table(f"Power by group on the workload at {limits.get('power', {}).get('corner', 'the slow corner')}, "
                  f"{run} (mW)", ["Group", "Power"], rows, [50, 20])
rows = [["Internal", f"{kinds[0]:.2f}"], ["Switching", f"{kinds[1]:.2f}"], ["Leakage", f"{kinds[2]:.2f}"],
        [f"Allowance of power.macro_mw for {macro_count} macros", f"{allowance:.2f}"]]
out += list_table(f"Power by kind, {run} (mW)", ["Kind", "Power"], rows, [50, 20])
out += list_table(f"Static IR drop, {run}", ["Rail", "Drop (%)", "Drop (mV)", "Worst at", "x, y (um)", "Limit (%)"],
                  drops, [10, 10, 10, 40, 20, 10])
end("power")

# WRITE
# The page is replaced only when every table was made.
temporary = args.out + ".tmp"
with open(temporary, "w") as stream:
    stream.write("\n".join(out))
os.replace(temporary, args.out)
print(f"TABLES WRITTEN: {args.out} from {run}, {len(signal_pins)} signal pins and "
      f"{sum(map(len, supply_ports.values()))} supply pins")
