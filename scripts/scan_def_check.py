import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--definition", required=True, help="scan definition to check")
parser.add_argument("--netlist", required=True, help="flat netlist whose chains are traced")
parser.add_argument("--layout", required=True, help="DEF whose component names the definition must use")
parser.add_argument("--top", default="trk")
args = parser.parse_args()


class CheckError(Exception):
    pass


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


# NETLIST TOKENS
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},.;:=#])
""", re.X | re.S)
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
CONSTANT = "'const"


def tokens(text, path):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            body = value[1:]
            value = body if SIMPLE.match(body) else "\\" + body
            kind = "name"
        yield kind, value
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"{path} line {line}: unreadable text {text[position:position + 20]!r}")


def layout_name(name):
    return name[1:].replace("[", "\\[").replace("]", "\\]") if name.startswith("\\") else name


# NETLIST STATEMENTS
# A flat netlist of cells, assigns and declarations. Every net bit is named as written, a bus bit as name[index].
def read_netlist(path):
    stream = tokens(read(path), path)
    modules = set()
    for kind, value in stream:
        if (kind, value) == ("name", "module"):
            modules.add(next(stream, (None, None))[1])
            if args.top in modules:
                break
    else:
        raise CheckError(f"{path} has no module {args.top}")

    statement = []
    statements = []
    for kind, value in stream:
        if (kind, value) == ("name", "endmodule"):
            break
        if (kind, value) == ("symbol", ";"):
            statements.append(statement)
            statement = []
        else:
            statement.append((kind, value))
    else:
        raise CheckError(f"{path} ends inside module {args.top}")
    for kind, value in stream:
        if (kind, value) == ("name", "module"):
            modules.add(next(stream, (None, None))[1])

    widths = {}
    ports = {}
    aliases = []
    cells = {}
    for statement in statements[1:]:
        if not statement:
            continue
        keyword = statement[0][1]
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            bits = [None]
            rest = statement[1:]
            if rest and rest[0][1] == "[":
                high, low = int(rest[1][1]), int(rest[3][1])
                bits = list(range(min(high, low), max(high, low) + 1))
                rest = rest[5:]
            for kind, value in rest:
                if kind == "name":
                    widths[value] = bits
                    if keyword != "wire":
                        for bit in bits:
                            ports[value if bit is None else f"{value}[{bit}]"] = keyword
        elif keyword == "assign":
            split = statement.index(("symbol", "="))
            left, right = expression(statement[1:split], widths), expression(statement[split + 1:], widths)
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of {len(right)} bits to {len(left)}")
            aliases += zip(left, right)
        else:
            if keyword in modules:
                raise CheckError(f"{path}: {args.top} instantiates module {keyword}, so it is not flat")
            if len(statement) < 3 or statement[2][1] != "(" or statement[-1][1] != ")":
                raise CheckError(f"{path}: unreadable statement {' '.join(value for _, value in statement[:6])}")
            pins = {}
            items = statement[3:-1]
            start = 0
            depth = 0
            for index, (kind, value) in enumerate(items + [("symbol", ",")] if items else []):
                depth += {"(": 1, ")": -1}.get(value, 0) if kind == "symbol" else 0
                if value == "," and kind == "symbol" and depth == 0:
                    item = items[start:index]
                    start = index + 1
                    if len(item) < 3 or item[0][1] != "." or item[2][1] != "(" or item[-1][1] != ")":
                        raise CheckError(f"{path}: unreadable connection of {statement[1][1]}")
                    pins[item[1][1]] = expression(item[3:-1], widths)
            cells[statement[1][1]] = (keyword, pins)
    return ports, aliases, cells


def expression(items, widths):
    bits = []
    index = 0
    while index < len(items):
        kind, value = items[index]
        index += 1
        if kind == "constant":
            size = value.split("'")[0].strip()
            bits += [CONSTANT] * (int(size) if size else 32)
        elif kind == "number":
            bits += [CONSTANT] * 32
        elif kind == "name":
            if index < len(items) and items[index][1] == "[":
                if items[index + 2][1] == ":":
                    high, low = int(items[index + 1][1]), int(items[index + 3][1])
                    step = -1 if high >= low else 1
                    bits += [f"{value}[{bit}]" for bit in range(high, low + step, step)]
                    index += 5
                else:
                    bits.append(f"{value}[{items[index + 1][1]}]")
                    index += 3
            else:
                declared = widths.get(value, [None])
                bits += [value if bit is None else f"{value}[{bit}]" for bit in reversed(declared)]
        elif value not in "{},":
            raise CheckError(f"unreadable expression near {value!r}")
    return bits


# CELL ROLES
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
ROLES = [
    ("flop", re.compile(r"sky130_fd_sc_hd__s(e)?df\w+_\d+$")),
    ("latch", re.compile(r"sky130_fd_sc_hd__dlx[tb][np]_\d+$")),
    ("buffer", re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$")),
    ("inverter", re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")),
    ("clock gate", re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")),
]
CLOCK_MUX = re.compile(r"\\?u_(core|l1|l5|host)_clk_mux\b")


def role(cell_type):
    return next((name for name, pattern in ROLES if pattern.match(cell_type)), None)


class Netlist:
    def __init__(self, path):
        self.ports, aliases, self.cells = read_netlist(path)
        self.parent = {}
        for left, right in aliases:
            left, right = self.root(left), self.root(right)
            if left != right:
                self.parent[left] = right
        self.drivers = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[self.root(port)] = ("port", port)
        for name, (cell_type, pins) in self.cells.items():
            for pin, bits in pins.items():
                if (pin in OUTPUT_PINS or pin.startswith("dout")) and len(bits) == 1 and bits[0] != CONSTANT:
                    self.drivers.setdefault(self.root(bits[0]), (name, pin))
        self.domains = {}

    def root(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def input_net(self, name, pin):
        bits = self.cells[name][1].get(pin, [])
        if len(bits) != 1:
            raise TraceError(f"{layout_name(name)} has no single-bit pin {pin}")
        return bits[0] if bits[0] == CONSTANT else self.root(bits[0])

    # The domain is named by the functional clock mux at the root, reached through the tree's buffers, inverters
    # and clock gates.
    def domain(self, name, pin):
        net = self.input_net(name, pin)
        path = []
        for _ in range(64):
            if net in self.domains:
                break
            path.append(net)
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "port":
                self.domains[net] = f"no clock mux ({'port ' + driver[1] if driver else 'no driver'})"
                break
            source = driver[0]
            found = CLOCK_MUX.match(source)
            if found:
                self.domains[net] = found.group(1) + "_clk"
                break
            next_pin = {"buffer": "A", "inverter": "A", "clock gate": "CLK"}.get(role(self.cells[source][0]))
            if next_pin is None:
                self.domains[net] = f"no clock mux ({layout_name(source)} {self.cells[source][0]})"
                break
            net = self.input_net(source, next_pin)
        else:
            raise TraceError(f"the clock of {layout_name(name)} is deeper than 64 cells")
        for step in path:
            self.domains[step] = self.domains[net]
        return self.domains[net]


class TraceError(Exception):
    pass


# CHAIN TRACE
# Backward from scan_out through buffers and inverters to the driving flop's Q or latch's Q, then on from that
# element's scan input. Each element gets the parity of the inversions on the link into it.
def trace(netlist, chain):
    scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
    if netlist.ports.get(scan_out) != "output" or netlist.ports.get(scan_in) != "input":
        raise TraceError(f"the netlist has no ports {scan_in} and {scan_out}")
    net = netlist.root(scan_out)
    elements = []
    seen = set()
    parity = 0
    end_parity = None
    while True:
        if net == CONSTANT:
            raise TraceError(f"traced back from {scan_out} to a constant after {len(elements)} "
                             f"{'element' if len(elements) == 1 else 'elements'}")
        driver = netlist.drivers.get(net)
        if driver is None:
            raise TraceError(f"net {net} has no driver, after {len(elements)} elements from {scan_out}")
        if driver[0] == "port":
            if driver[1] != scan_in:
                raise TraceError(f"traced back from {scan_out} to port {driver[1]}")
            break
        name, pin = driver
        cell_type = netlist.cells[name][0]
        kind = role(cell_type)
        if kind in ("buffer", "inverter") and pin in ("X", "Y"):
            parity ^= kind == "inverter"
            net = netlist.input_net(name, "A")
            continue
        if kind not in ("flop", "latch") or pin != "Q":
            raise TraceError(f"traced back from {scan_out} to {layout_name(name)} ({cell_type}) pin {pin}")
        if name in seen:
            raise TraceError(f"the chain loops at {layout_name(name)}")
        seen.add(name)
        if elements:
            elements[-1]["parity"] = parity
        else:
            end_parity = parity
        parity = 0
        data_pin = "SCD" if kind == "flop" else "D"
        clock_pin = "CLK" if kind == "flop" else "GATE_N"
        elements.append({"name": layout_name(name), "kind": kind, "in": data_pin, "out": pin,
                         "domain": netlist.domain(name, clock_pin), "parity": 0})
        net = netlist.input_net(name, data_pin)
    if elements:
        elements[-1]["parity"] = parity
    else:
        end_parity = parity
    elements.reverse()
    inverted = {element["name"] for element in elements if element["parity"]}
    if end_parity:
        inverted.add(scan_out)
    return elements, inverted


# DEFINITION
HEADER = [r"VERSION 5\.8 ;", r'DIVIDERCHAR "/" ;', r'BUSBITCHARS "\[\]" ;', rf"DESIGN {args.top} ;"]
NOTE = re.compile(r"# chain(\d+) (?:(length) (\d+)|(segment) (\w+) (\d+) (\d+)|(lockup) (\S+) (\d+)|(inverted) (\S+))$")
ELEMENT = re.compile(r"(\S+) \( IN (\w+) \) \( OUT (\w+) \)$")


def not_understood(path, number, raw):
    return CheckError(f"{path} line {number} is not understood: {raw!r}")


def read_definition(path):
    lines = read(path).splitlines()
    chains = {}
    declared = None
    state = "header"
    current = None
    header = iter(HEADER)
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line:
            continue
        if state == "header":
            if not re.fullmatch(next(header), line):
                raise not_understood(path, number, raw)
            if line.startswith("DESIGN"):
                state = "design"
        elif state == "design":
            found = re.fullmatch(r"SCANCHAINS (\d+) ;", line)
            if not found:
                raise not_understood(path, number, raw)
            declared = int(found.group(1))
            state = "chains"
        elif state == "chains":
            note = NOTE.match(line)
            start = re.fullmatch(r"- chain(\d+)", line)
            if note:
                chain = chains.setdefault(int(note.group(1)), {"length": None, "segments": [], "lockups": [],
                                                               "inverted": set(), "elements": None})
                if note.group(2):
                    chain["length"] = int(note.group(3))
                elif note.group(4):
                    chain["segments"].append((note.group(5), int(note.group(6)), int(note.group(7))))
                elif note.group(8):
                    chain["lockups"].append((note.group(9), int(note.group(10))))
                else:
                    chain["inverted"].add(note.group(12))
            elif start:
                current = int(start.group(1))
                if current in chains and chains[current]["elements"] is not None:
                    raise CheckError(f"{path} line {number}: chain{current} is defined twice")
                chains.setdefault(current, {"length": None, "segments": [], "lockups": [], "inverted": set()})
                chains[current]["elements"] = []
                state = "start"
            elif line == "END SCANCHAINS":
                state = "end"
            else:
                raise not_understood(path, number, raw)
        elif state == "start":
            if line != f"+ START PIN scan_in[{current}]":
                raise not_understood(path, number, raw)
            state = "ordered"
        elif state == "ordered":
            if line != "+ ORDERED":
                raise not_understood(path, number, raw)
            state = "elements"
        elif state == "elements":
            element = ELEMENT.match(line)
            if element:
                chains[current]["elements"].append(element.groups())
            elif line == f"+ STOP PIN scan_out[{current}] ;":
                state = "chains"
            else:
                raise not_understood(path, number, raw)
        elif state == "end":
            if line != "END DESIGN":
                raise not_understood(path, number, raw)
            state = "done"
        else:
            raise not_understood(path, number, raw)
    if state != "done":
        raise CheckError(f"{path} ends before END DESIGN")
    incomplete = sorted(chain for chain, fields in chains.items() if fields.get("elements") is None)
    if incomplete or sorted(chains) != list(range(declared)):
        raise CheckError(f"{path} declares {declared} chains and defines chains {sorted(set(chains) - set(incomplete))}")
    return chains


def component_names(path, wanted):
    missing = set(wanted)
    inside = False
    try:
        with open(path) as stream:
            for line in stream:
                if not inside:
                    inside = line.startswith("COMPONENTS ")
                elif line.startswith("END COMPONENTS"):
                    return missing
                else:
                    found = re.match(r"\s*-\s+(\S+)", line)
                    if found:
                        missing.discard(found.group(1))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    raise CheckError(f"{path} has no complete COMPONENTS section")


# COMPARISON
def segments_of(elements):
    segments = []
    position = 0
    for element in elements:
        if element["kind"] != "flop":
            continue
        if not segments or segments[-1][0] != element["domain"]:
            segments.append((element["domain"], position, 0))
        segments[-1] = segments[-1][:2] + (segments[-1][2] + 1,)
        position += 1
    return segments


def lockups_of(elements):
    lockups = []
    position = 0
    for element in elements:
        if element["kind"] == "flop":
            position += 1
        else:
            lockups.append((element["name"], position))
    return lockups


def compare(elements, inverted, defined):
    problems = []
    flops = sum(element["kind"] == "flop" for element in elements)
    defined_flops = sum(pin == "SCD" for _, pin, _ in defined["elements"])
    if defined["length"] != flops or defined_flops != flops:
        problems.append(f"{flops} flops traced, the definition has length {defined['length']} and "
                        f"{defined_flops} flops in its list")
    traced_names = [element["name"] for element in elements]
    defined_names = [name for name, _, _ in defined["elements"]]
    differ = [index for index in range(max(len(traced_names), len(defined_names)))
              if traced_names[index:index + 1] != defined_names[index:index + 1]]
    if differ:
        first = differ[0]
        traced_name = traced_names[first] if first < len(traced_names) else "nothing"
        defined_name = defined_names[first] if first < len(defined_names) else "nothing"
        problems.append(f"element {first} is {traced_name} in the netlist and {defined_name} in the definition "
                        f"({len(differ)} elements differ)")
    for element, (name, pin_in, pin_out) in zip(elements, defined["elements"]):
        if element["name"] == name and (element["in"], element["out"]) != (pin_in, pin_out):
            problems.append(f"{name} links IN {element['in']} OUT {element['out']} in the netlist, "
                            f"IN {pin_in} OUT {pin_out} in the definition")
    segments = segments_of(elements)
    if segments != defined["segments"]:
        problems.append(f"domains {format_segments(segments)} in the netlist, "
                        f"{format_segments(defined['segments'])} in the definition")
    lockups = lockups_of(elements)
    if lockups != defined["lockups"]:
        problems.append(f"lockup latches {lockups or 'none'} in the netlist, {defined['lockups'] or 'none'} "
                        f"in the definition")
    launch = None
    for element in elements:
        if element["kind"] == "flop":
            launch = element["domain"]
        elif element["domain"] != launch:
            problems.append(f"lockup latch {element['name']} is clocked by {element['domain']} after a {launch} flop")
    if inverted != defined["inverted"]:
        odd = sorted(inverted - defined["inverted"])
        even = sorted(defined["inverted"] - inverted)
        if odd:
            problems.append(f"odd inversions on the links into {', '.join(odd)}")
        if even:
            problems.append(f"the definition has inverting links into {', '.join(even)}, the netlist does not")
    return flops, len(lockups), segments, problems


def format_segments(segments):
    return ", ".join(f"{domain} {count}" for domain, _, count in segments) or "none"


def main():
    definition = read_definition(args.definition)
    netlist = Netlist(args.netlist)
    scan_ins = sorted(int(port[8:-1]) for port in netlist.ports if re.fullmatch(r"scan_in\[\d+\]", port))
    failed = 0
    on_chains = set()
    all_names = set()
    totals = [0, 0]
    for chain in sorted(set(definition) | set(scan_ins)):
        if chain not in definition:
            print(f"chain {chain}: FAIL scan_in[{chain}] is in the netlist, not in the definition")
            failed += 1
            continue
        defined = definition[chain]
        all_names.update(name for name, _, _ in defined["elements"])
        try:
            elements, inverted = trace(netlist, chain)
        except TraceError as error:
            print(f"chain {chain}: FAIL {error}")
            failed += 1
            continue
        on_chains.update(element["name"] for element in elements)
        flops, lockups, segments, problems = compare(elements, inverted, defined)
        totals[0] += flops
        totals[1] += lockups
        summary = f"chain {chain}: {flops} flops, {lockups} lockup latches, {format_segments(segments)}"
        if problems:
            print(f"{summary}: FAIL {'; '.join(problems)}")
            failed += 1
        else:
            print(f"{summary}: PASS")

    scan_flops = {layout_name(name) for name, (cell_type, _) in netlist.cells.items() if role(cell_type) == "flop"}
    stray = sorted(scan_flops - on_chains)
    missing = sorted(component_names(args.layout, all_names))
    reasons = []
    if failed:
        reasons.append(f"{failed} of {len(set(definition) | set(scan_ins))} chains differ")
    if stray:
        reasons.append(f"{len(stray)} scan {'flop' if len(stray) == 1 else 'flops'} on no traced chain "
                       f"({', '.join(stray[:3])})")
    if missing:
        reasons.append(f"{len(missing)} names are not components of {args.layout} ({', '.join(missing[:3])})")
    if reasons:
        print(f"SCAN DEF FAIL: {'; '.join(reasons)}")
        return 1
    print(f"SCAN DEF PASS: {len(definition)} chains, {totals[0]} flops, {totals[1]} lockup latches")
    return 0


# A netlist or definition that breaks the parsers must fail the check, not end it without a verdict.
try:
    status = main()
except CheckError as error:
    print(f"SCAN DEF FAIL: {error}")
    status = 1
except (IndexError, ValueError, KeyError) as error:
    print(f"SCAN DEF FAIL: {type(error).__name__} {error} while reading {args.definition} or {args.netlist}")
    status = 1
sys.exit(status)
