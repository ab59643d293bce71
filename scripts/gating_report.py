import argparse
import json
import re
import sys

# LIMITS
EXPECTED_GATES = 11
ENABLED_LIMIT = 0.9           # a gate enabled this often saves next to nothing
GATED_FLOOR = 0.0             # share of the registers behind a gate

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="synthesized netlist")
parser.add_argument("--log", required=True, help="log of the workload run with the counting clock gates")
parser.add_argument("--top", default="trk")
args = parser.parse_args()
macros = set(json.load(open("design.json"))["macros"])

failures = []
REGISTER = re.compile(r"sky130_fd_sc_hd__s?e?df\w*$")
GATE = re.compile(r"sky130_fd_sc_hd__sdlclkp_\w+$")
MACRO_CLOCKS = ("clk0", "clk1")


class ParseError(Exception):
    pass


# NETLIST TOKENS
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S)", re.S)


def tokens(text):
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ParseError(f"line {line}: unreadable text")
        if match.group(1):
            yield match.group(1), line
        line += match.group(0).count("\n")
        position = match.end()
    if position != len(text):
        raise ParseError(f"line {line}: unreadable text")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Stream:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index][0] if self.index < len(self.items) else None

    def line(self):
        return self.items[min(self.index, len(self.items) - 1)][1]

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise ParseError("the netlist ends inside a statement")
        token = self.items[self.index][0]
        if expected is not None and token != expected:
            raise ParseError(f"line {self.line()}: expected '{expected}', found '{token}'")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if not re.match(r"\\|[A-Za-z_]", token):
            raise ParseError(f"line {self.items[self.index - 1][1]}: expected a name, found '{token}'")
        return plain(token)

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise ParseError(f"line {self.items[self.index - 1][1]}: expected a number, found '{token}'")
        return int(token)


# NETLIST MODULES
# A connection is kept as a list of bits, most significant first. A bit is a net name with its index, or None for
# a constant.
def parse_range(stream):
    if stream.peek() != "[":
        return None
    stream.take("[")
    high = stream.number()
    stream.take(":")
    low = stream.number()
    stream.take("]")
    return high, low


def range_bits(name, bounds):
    if bounds is None:
        return [name]
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def parse_expression(stream, widths):
    if stream.peek() == "{":
        stream.take("{")
        bits = parse_expression(stream, widths)
        while stream.peek() == ",":
            stream.take(",")
            bits += parse_expression(stream, widths)
        stream.take("}")
        return bits
    token = stream.peek()
    if token is not None and re.match(r"\d*'", token):
        stream.take()
        size = re.match(r"(\d*)'", token).group(1)
        return [None] * int(size or 32)
    name = stream.name()
    if stream.peek() == "[":
        stream.take("[")
        high = stream.number()
        low = high
        if stream.peek() == ":":
            stream.take(":")
            low = stream.number()
        stream.take("]")
        return range_bits(name, (high, low))
    return range_bits(name, widths.get(name))


def parse_module(stream):
    stream.take("module")
    module = {"name": stream.name(), "ports": [], "widths": {}, "instances": []}
    stream.take("(")
    while stream.peek() != ")":
        module["ports"].append(stream.name())
        if stream.peek() == ",":
            stream.take(",")
    stream.take(")")
    stream.take(";")

    while stream.peek() != "endmodule":
        line = stream.line()
        keyword = stream.take()
        if keyword in ("input", "output", "inout", "wire"):
            bounds = parse_range(stream)
            while True:
                module["widths"][stream.name()] = bounds
                if stream.peek() != ",":
                    break
                stream.take(",")
            stream.take(";")
            continue

        instance = {"type": plain(keyword), "line": line, "pins": {}}
        if stream.peek() == "#":
            raise ParseError(f"line {line}: parameters on instance of {keyword}")
        instance["name"] = stream.name()
        stream.take("(")
        while stream.peek() != ")":
            stream.take(".")
            pin = stream.name()
            stream.take("(")
            instance["pins"][pin] = [] if stream.peek() == ")" else parse_expression(stream, module["widths"])
            stream.take(")")
            if stream.peek() == ",":
                stream.take(",")
        stream.take(")")
        stream.take(";")
        module["instances"].append(instance)
    stream.take("endmodule")
    return module


def parse_netlist(path):
    stream = Stream(open(path).read())
    modules = {}
    while stream.peek() is not None:
        if stream.peek() != "module":
            raise ParseError(f"line {stream.line()}: '{stream.peek()}' outside a module")
        module = parse_module(stream)
        modules[module["name"]] = module
    return modules


# ELABORATION
# Nets are followed through the ports of kept modules by giving every bit one global name. Synthesis places no
# buffers or assignments, so a register is gated when its clock pin and a gate output share that name.
def elaborate(modules, top):
    gates = {}              # gate: its output net
    registers = []          # (register, clock net)
    macro_pins = []         # (macro pin, clock net)

    def visit(module, path, binding):
        def net(bit):
            if bit is None:
                return None
            return binding.get(bit, f"{path}/{bit}")

        for instance in module["instances"]:
            name = f"{path}.{instance['name']}" if path else instance["name"]
            kind = instance["type"]
            if kind in modules:
                child = modules[kind]
                child_binding = {}
                for port in child["ports"]:
                    port_bits = range_bits(port, child["widths"].get(port))
                    outer = instance["pins"].get(port)
                    if outer is None or outer == []:
                        continue
                    if len(outer) != len(port_bits):
                        raise ParseError(f"line {instance['line']}: {len(outer)} bits on port {port} of {len(port_bits)}")
                    for inner, bit in zip(port_bits, outer):
                        child_binding[inner] = net(bit)
                visit(child, name, child_binding)
            elif GATE.match(kind):
                if not name.endswith(".u_gate"):
                    failures.append(f"{name} is a gate cell outside the clock_gate wrapper")
                output = instance["pins"].get("GCLK")
                if not output or len(output) != 1:
                    raise ParseError(f"line {instance['line']}: gate {name} has no GCLK net")
                gates[name.removesuffix(".u_gate")] = net(output[0])
            elif REGISTER.match(kind):
                clock = instance["pins"].get("CLK")
                if not clock or len(clock) != 1:
                    raise ParseError(f"line {instance['line']}: register {name} has no CLK net")
                registers.append((name, net(clock[0])))
            elif kind in macros:
                for pin in MACRO_CLOCKS:
                    clock = instance["pins"].get(pin)
                    if not clock or len(clock) != 1:
                        raise ParseError(f"line {instance['line']}: macro {name} has no {pin} net")
                    macro_pins.append((f"{name}/{pin}", net(clock[0])))
            elif not kind.startswith("sky130_fd_sc_hd__"):
                raise ParseError(f"line {instance['line']}: {name} is of an unknown type {kind}")

    visit(modules[top], "", {})
    return gates, registers, macro_pins


try:
    modules = parse_netlist(args.netlist)
    if args.top not in modules:
        raise ParseError(f"no module {args.top}")
    gate_nets, registers, macro_pins = elaborate(modules, args.top)
except (OSError, ParseError) as error:
    print(f"GATING FAIL netlist {args.netlist}: {error}")
    sys.exit(1)

gate_of_net = {net: gate for gate, net in gate_nets.items()}
registers_behind = {gate: 0 for gate in gate_nets}
macro_pins_behind = {gate: 0 for gate in gate_nets}
for _, clock in registers:
    if clock in gate_of_net:
        registers_behind[gate_of_net[clock]] += 1
for _, clock in macro_pins:
    if clock in gate_of_net:
        macro_pins_behind[gate_of_net[clock]] += 1

# WORKLOAD COUNTS
# Instance paths in the log begin with the bench and the design instance, which the netlist does not have.
counts = {}
bench_passed = False
try:
    log_lines = open(args.log).read().splitlines()
except OSError as error:
    print(f"GATING FAIL log {args.log}: {error}")
    sys.exit(1)
for line in log_lines:
    if line.startswith("gate "):
        match = re.fullmatch(r"gate (\S+) enabled (\d+) of (\d+) cycles", line)
        parts = match.group(1).split(".", 2) if match else []
        if len(parts) != 3:
            failures.append(f"unreadable line in the log: {line}")
            continue
        if parts[2] in counts:
            failures.append(f"{parts[2]} reported twice")
        counts[parts[2]] = (int(match.group(2)), int(match.group(3)))
    elif line.startswith("BENCH "):
        bench_passed = line == "BENCH PASS"
if not bench_passed:
    failures.append("the workload run did not end with BENCH PASS")

# REPORT
print(f"{'gate':40} {'registers':>9} {'macro pins':>10} {'enabled':>9} {'cycles':>9} {'fraction':>8}")
totals = {"macro": [0, 0, 0], "register": [0, 0, 0]}
for gate in sorted(set(counts) | set(gate_nets)):
    if gate not in gate_nets:
        failures.append(f"{gate} reports from the workload but is not in the netlist")
    if gate not in counts:
        failures.append(f"{gate} is in the netlist but did not report from the workload")
        print(f"{gate:40} {registers_behind[gate]:9} {macro_pins_behind[gate]:10} {'-':>9} {'-':>9} {'-':>8}")
        continue
    enabled, cycles = counts[gate]
    if gate in gate_nets and registers_behind[gate] == 0 and macro_pins_behind[gate] == 0:
        failures.append(f"{gate} clocks no register and no macro")
    kind = "macro" if macro_pins_behind.get(gate) else "register"
    load = f"{registers_behind.get(gate, '-'):>9} {macro_pins_behind.get(gate, '-'):>10}"
    if cycles == 0:
        failures.append(f"{gate} saw no clock cycle")
        print(f"{gate:40} {load} {enabled:>9} {cycles:>9} {'-':>8}")
        continue
    fraction = enabled / cycles
    print(f"{gate:40} {load} {enabled:>9} {cycles:>9} {fraction:8.3f}")
    if fraction >= ENABLED_LIMIT:
        failures.append(f"{gate} enabled in {fraction:.3f} of cycles, at or above {ENABLED_LIMIT}")
    totals[kind][0] += 1
    totals[kind][1] += enabled
    totals[kind][2] += cycles

print()
for kind, (number, enabled, cycles) in totals.items():
    share = f"{enabled / cycles:.3f}" if cycles else "-"
    print(f"{kind} gates: {number}, enabled in {share} of their cycles together")
gated = sum(registers_behind.values())
print(f"registers: {len(registers)}, behind a gate {gated}", end="")
if not registers:
    failures.append("no register found in the netlist")
    print()
else:
    print(f" ({gated / len(registers):.3f}, floor {GATED_FLOOR})")
    if gated / len(registers) < GATED_FLOOR:
        failures.append(f"{gated / len(registers):.3f} of the registers behind a gate, below {GATED_FLOOR}")
print("cycles are counted from the release of core_rst_n")
if len(gate_nets) < EXPECTED_GATES:
    failures.append(f"{len(gate_nets)} gates in the netlist, {EXPECTED_GATES} expected")
if len(counts) < EXPECTED_GATES:
    failures.append(f"{len(counts)} gates reported from the workload, {EXPECTED_GATES} expected")

for failure in failures:
    print(f"GATING FAIL {failure}")
if failures:
    sys.exit(1)
print("GATING PASS")
