import argparse
import json
import os
import random
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--json", required=True, help="synthesized netlist with cell functions, as written by yosys")
parser.add_argument("--scandef", required=True, help="SCANCHAINS section that orders the chains")
parser.add_argument("--routed", help="routed netlist whose scan flops must be exactly those of the chains")
parser.add_argument("--out", required=True, help="folder for the bench's files")
parser.add_argument("--patterns", type=int, default=8)
parser.add_argument("--seed", type=int, default=2026)
parser.add_argument("--unknown-limit", type=int, help="most flops that may be unknown in some pattern")
args = parser.parse_args()

CHAINS = 8
SLOTS = 2048
MAX_PATTERNS = 16
INPUT_BITS = 51


def fail(message):
    print(f"CAPTURE FAIL: {message}")
    sys.exit(1)


if not 2 <= args.patterns <= MAX_PATTERNS:
    fail(f"{args.patterns} patterns asked for, 2 to {MAX_PATTERNS} supported")

# CHAIN ORDER
# DEF escapes a bracket or any other special character with a backslash. The first element is nearest scan_in.
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


chains = {}
lockups = {}
chain = None
ordered = False
inside = False
for number, line in enumerate(open(args.scandef), 1):
    text = line.strip()
    if not text or text.startswith("#"):
        continue
    if not inside:
        if re.fullmatch(r"SCANCHAINS \d+ ;", text):
            inside = True
        elif not re.match(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|END DESIGN)\b", text):
            fail(f"{args.scandef}:{number}: unexpected line outside SCANCHAINS: {text}")
        continue
    if text == "END SCANCHAINS":
        inside = False
        continue
    found = re.fullmatch(r"- chain(\d+)", text)
    if found:
        chain = int(found.group(1))
        if chain in chains:
            fail(f"{args.scandef}:{number}: chain{chain} defined twice")
        chains[chain] = []
        lockups[chain] = []
        ordered = False
        continue
    found = re.fullmatch(r"\+ START PIN (\S+)", text)
    if found and chain is not None:
        if unescape(found.group(1)) != f"scan_in[{chain}]":
            fail(f"{args.scandef}:{number}: chain{chain} starts at {found.group(1)}")
        continue
    if text == "+ ORDERED" and chain is not None:
        ordered = True
        continue
    found = re.fullmatch(r"\+ STOP PIN (\S+) ;", text)
    if found and ordered:
        if unescape(found.group(1)) != f"scan_out[{chain}]":
            fail(f"{args.scandef}:{number}: chain{chain} stops at {found.group(1)}")
        chain = None
        ordered = False
        continue
    found = re.fullmatch(r"(\S+) \( IN (SCD|D) \) \( OUT Q \)", text)
    if found and ordered:
        if found.group(2) == "SCD":
            chains[chain].append(unescape(found.group(1)))
        else:
            lockups[chain].append((len(chains[chain]), unescape(found.group(1))))
        continue
    fail(f"{args.scandef}:{number}: unparsed line: {text}")
if inside or chain is not None:
    fail(f"{args.scandef} ends inside a chain")
if sorted(chains) != list(range(CHAINS)):
    fail(f"{args.scandef} defines chains {sorted(chains)}, not 0 to {CHAINS - 1}")
for chain, members in chains.items():
    if not 0 < len(members) <= SLOTS:
        fail(f"chain{chain} has {len(members)} scan flops")
position_of = {}
for chain, members in chains.items():
    for position, name in enumerate(members):
        if name in position_of:
            fail(f"{name} stands in two chain positions")
        position_of[name] = (chain, position)

# ROUTED SCAN FLOPS
if args.routed:
    routed = set()
    for kind, name in re.findall(r"^ (sky130_fd_sc_hd__s\w*df\w*) (\S+)\s+\(", open(args.routed).read(), re.M):
        routed.add(unescape(name[1:] if name.startswith("\\") else name))
    missing = sorted(set(position_of) - routed)
    stray = sorted(routed - set(position_of))
    for name in missing[:10]:
        print(f"chain element {name} is no scan flop of the routed netlist")
    for name in stray[:10]:
        print(f"scan flop {name} of the routed netlist is on no chain")
    if missing or stray:
        fail(f"{len(missing)} chain elements not in the routed netlist, {len(stray)} routed scan flops on no chain")

# FLATTEN
# Nets are numbered from 3 on, after the constants 0, 1 and x. Every gate is a primitive of the cell functions.
modules = json.load(open(args.json))["modules"]
CONST = {"0": 0, "1": 1, "x": 2, "z": 2}
net_count = 3
gates = []                 # (type, {pin: net}), combinational
flops = []                 # (path, type, {pin: net})
unknown_outputs = []       # nets driven by boxes and latches
opaque = Counter()
leaf_q = {}                # flop cell path: net of its Q output


def new_net():
    global net_count
    net_count += 1
    return net_count - 1


def is_box(module):
    return module.get("attributes", {}).get("blackbox") not in (None, 0, "0", "00000000000000000000000000000000")


def instantiate(name, path, bindings):
    module = modules[name]
    local = {}

    def net(bit):
        if isinstance(bit, str):
            return CONST[bit]
        if bit not in local:
            local[bit] = new_net()
        return local[bit]

    # Inputs first, so that an output that repeats an input bit becomes a buffer from it. An output left open
    # outside gets a net of its own.
    ports = sorted(module["ports"].items(), key=lambda item: item[1]["direction"] == "output")
    for port, spec in ports:
        for index, bit in enumerate(spec["bits"]):
            outside = bindings.get(port)
            if spec["direction"] == "output":
                outer = outside[index] if outside and outside[index] > 2 else new_net()
                if isinstance(bit, str) or bit in local:
                    gates.append(("$_BUF_", {"A": net(bit), "Y": outer}))
                else:
                    local[bit] = outer
            elif isinstance(bit, str) or bit in local:
                fail(f"{name} input {port} is tied inside the module")
            else:
                local[bit] = outside[index] if outside else CONST["x"]

    has_flop = False
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        pins = {pin: [net(bit) for bit in bits] for pin, bits in cell["connections"].items()}
        if kind.startswith("$_DFF") or kind.startswith("$_SDFF"):
            if pins["Q"][0] < 3:
                fail(f"flop cell {path} drives a constant")
            flops.append((path, kind, {pin: nets[0] for pin, nets in pins.items()}))
            has_flop = True
        elif kind.startswith("$_DLATCH") or kind.startswith("$_SR"):
            unknown_outputs.extend(net for net in pins["Q"] if net > 2)
            opaque[kind] += 1
        elif kind.startswith("$_"):
            gates.append((kind, {pin: nets[0] for pin, nets in pins.items()}))
        elif kind in modules and not is_box(modules[kind]):
            instantiate(kind, f"{path}/{cell_name}" if path else cell_name, pins)
        elif kind in modules:
            for port, spec in modules[kind]["ports"].items():
                if spec["direction"] != "input" and port in pins:
                    unknown_outputs.extend(net for net in pins[port] if net > 2)
            opaque[kind] += 1
        else:
            fail(f"cell type {kind} of {path}/{cell_name} has no function and no ports")
    if has_flop:
        if "Q" not in module["ports"]:
            fail(f"flop cell {name} has no output Q")
        leaf_q[path] = net(module["ports"]["Q"]["bits"][0])


top = modules["trk"]
top_nets = {}
for port, spec in top["ports"].items():
    top_nets[port] = [new_net() for _ in spec["bits"]]
instantiate("trk", "", top_nets)

# PORT VALUES
# Functional inputs in the order of the bench's packed word, most significant first.
FUNCTIONAL = ["l1_data", "l1_epoch", "l5_data", "l5_epoch", "res_ready", "host_req", "host_we", "host_addr", "host_wdata"]
HELD = {"core_clk": 0, "l1_clk": 0, "l5_clk": 0, "host_clk": 0, "core_rst_n": 1, "l1_rst_n": 1, "l5_rst_n": 1,
        "host_rst_n": 1, "scan_mode": 1, "scan_en": 0, "scan_in": 0}
inputs = [port for port, spec in top["ports"].items() if spec["direction"] == "input"]
unclassified = sorted(set(inputs) - set(FUNCTIONAL) - set(HELD) - {"scan_clk"})
if unclassified or set(FUNCTIONAL) - set(inputs):
    fail(f"input ports differ from the bench's: {unclassified or sorted(set(FUNCTIONAL) - set(inputs))}")
functional_bits = [(port, index) for port in FUNCTIONAL for index in reversed(range(len(top_nets[port])))]
if len(functional_bits) != INPUT_BITS:
    fail(f"the functional inputs have {len(functional_bits)} bits, the bench drives {INPUT_BITS}")

# FLOP MATCHING
# A cell with two internal flops (IQ and IQ_N) is loaded through the one that drives Q. The other starts unknown.
cells_by_path = defaultdict(list)
for number, (path, kind, pins) in enumerate(flops):
    cells_by_path[path].append(number)
main_flop = {}
for path, numbers in cells_by_path.items():
    driving = [number for number in numbers if flops[number][2]["Q"] == leaf_q[path]]
    if len(driving) != 1:
        fail(f"flop cell {path} has {len(driving)} internal flops on Q")
    main_flop[path] = driving[0]
unmatched = sorted(set(main_flop) - set(position_of))
absent = sorted(set(position_of) - set(main_flop))
for name in unmatched[:10]:
    print(f"synthesized flop {name} is on no chain")
for name in absent[:10]:
    print(f"chain element {name} is no flop of the synthesized netlist")
if unmatched or absent:
    fail(f"{len(unmatched)} synthesized flops on no chain, {len(absent)} chain elements not synthesized")

# ORDER
driver = {}
for number, (kind, pins) in enumerate(gates):
    output = pins["Y"]
    if output in driver:
        fail(f"net {output} has two drivers")
    driver[output] = number
for path, kind, pins in flops:
    if pins["Q"] in driver:
        fail(f"flop {path} drives a net that a gate drives too")
INPUT_PINS = {"$_BUF_": "A", "$_NOT_": "A", "$_AND_": "AB", "$_OR_": "AB", "$_XOR_": "AB", "$_NAND_": "AB",
              "$_NOR_": "AB", "$_XNOR_": "AB", "$_ANDNOT_": "AB", "$_ORNOT_": "AB", "$_MUX_": "ABS"}
for kind, pins in gates:
    if kind not in INPUT_PINS:
        fail(f"gate type {kind} is not evaluated")
fanout = defaultdict(list)
pending = []
for number, (kind, pins) in enumerate(gates):
    sources = [pins[pin] for pin in INPUT_PINS[kind] if pins[pin] in driver]
    pending.append(len(sources))
    for source in sources:
        fanout[driver[source]].append(number)
order = [number for number, count in enumerate(pending) if count == 0]
for number in order:
    for load in fanout[number]:
        pending[load] -= 1
        if pending[load] == 0:
            order.append(load)
if len(order) != len(gates):
    fail(f"{len(gates) - len(order)} gates sit on combinational loops")
program = [(gates[number][0], [gates[number][1][pin] for pin in INPUT_PINS[gates[number][0]]], gates[number][1]["Y"])
           for number in order]

# EVALUATION
# Every net holds two masks over the patterns, one bit per pattern: known one and known zero. A bit clear in
# both is unknown. The gates are exact for three values, so a known result holds for any value of the unknowns.
FULL = (1 << args.patterns) - 1


def evaluate(state, clock):
    one = [0] * net_count
    zero = [0] * net_count
    zero[0] = FULL
    one[1] = FULL
    for port, nets in top_nets.items():
        if port == "scan_clk":
            one[nets[0]], zero[nets[0]] = (FULL, 0) if clock else (0, FULL)
        elif port in HELD:
            for index, net in enumerate(nets):
                bit = (HELD[port] >> index) & 1
                one[net], zero[net] = (FULL, 0) if bit else (0, FULL)
    for (port, index), (ones, zeros) in zip(functional_bits, port_values):
        net = top_nets[port][index]
        one[net], zero[net] = ones, zeros
    for number, (path, kind, pins) in enumerate(flops):
        one[pins["Q"]], zero[pins["Q"]] = state[number]
    for net in unknown_outputs:
        one[net] = zero[net] = 0
    for kind, (a, *rest), y in program:
        if kind == "$_AND_":
            b = rest[0]
            one[y] = one[a] & one[b]
            zero[y] = zero[a] | zero[b]
        elif kind == "$_OR_":
            b = rest[0]
            one[y] = one[a] | one[b]
            zero[y] = zero[a] & zero[b]
        elif kind == "$_NOT_":
            one[y] = zero[a]
            zero[y] = one[a]
        elif kind == "$_BUF_":
            one[y] = one[a]
            zero[y] = zero[a]
        elif kind == "$_XOR_" or kind == "$_XNOR_":
            b = rest[0]
            high = (one[a] & zero[b]) | (zero[a] & one[b])
            low = (one[a] & one[b]) | (zero[a] & zero[b])
            one[y], zero[y] = (high, low) if kind == "$_XOR_" else (low, high)
        elif kind == "$_NAND_":
            b = rest[0]
            zero[y] = one[a] & one[b]
            one[y] = zero[a] | zero[b]
        elif kind == "$_NOR_":
            b = rest[0]
            zero[y] = one[a] | one[b]
            one[y] = zero[a] & zero[b]
        elif kind == "$_ANDNOT_":
            b = rest[0]
            one[y] = one[a] & zero[b]
            zero[y] = zero[a] | one[b]
        elif kind == "$_ORNOT_":
            b = rest[0]
            one[y] = one[a] | zero[b]
            zero[y] = zero[a] & one[b]
        else:
            b, s = rest
            one[y] = (zero[s] & one[a]) | (one[s] & one[b]) | (one[a] & one[b])
            zero[y] = (zero[s] & zero[a]) | (one[s] & zero[b]) | (zero[a] & zero[b])
    return one, zero


def controls(kind, pins):
    # (pin, active level, value forced) for each asynchronous control of a yosys flop primitive
    letters = kind.strip("$_").split("_")[1:]
    if kind.startswith("$_DFFSR_"):
        return [("S", letters[0][1] == "P", 1), ("R", letters[0][2] == "P", 0)]
    if kind.startswith("$_DFF_") and len(letters[0]) == 3:
        return [("R", letters[0][1] == "P", int(letters[0][2]))]
    if kind.startswith("$_DFF_") and len(letters[0]) == 1:
        return []
    fail(f"flop primitive {kind} is not evaluated")


def async_force(state, one, zero, strict):
    changed = False
    for number, (path, kind, pins) in enumerate(flops):
        for pin, active_high, value in controls(kind, pins):
            net = pins[pin]
            active = one[net] if active_high else zero[net]
            inactive = zero[net] if active_high else one[net]
            if strict and number in loaded and (active | ~inactive) & FULL:
                fail(f"the asynchronous {'set' if value else 'reset'} of {path} is not held inactive in test")
            high, low = state[number]
            unsure = FULL & ~(active | inactive)
            if value:
                new = (high | active, (low & ~active) & ~unsure)
            else:
                new = ((high & ~active) & ~unsure, low | active)
            if new != (high, low):
                state[number] = new
                changed = True
    return changed


# PATTERNS
# Pattern 0 loads 0011 repeated along each chain, shifted by the chain number, with the functional inputs low as
# in shift. The others load random values into every flop and drive random inputs, from a fixed seed.
generator = random.Random(args.seed)
load = {}
port_bits = [[0] * args.patterns for _ in functional_bits]
for pattern in range(args.patterns):
    for name, (chain, position) in position_of.items():
        if pattern == 0:
            load[name, pattern] = ((position + chain) // 2) % 2
        else:
            load[name, pattern] = generator.getrandbits(1)
    for bit in range(len(functional_bits)):
        port_bits[bit][pattern] = 0 if pattern == 0 else generator.getrandbits(1)
port_values = []
for bits in port_bits:
    ones = sum(value << pattern for pattern, value in enumerate(bits))
    port_values.append((ones, FULL & ~ones))

state = [(0, 0)] * len(flops)
loaded = set()
for name in position_of:
    number = main_flop[name]
    ones = sum(load[name, pattern] << pattern for pattern in range(args.patterns))
    state[number] = (ones, FULL & ~ones)
    loaded.add(number)

# CAPTURE
# The flop takes D at a rising edge of its own clock pin and holds where the pin stays put. An unknown clock
# leaves only what D and Q agree on.
before = evaluate(state, 0)
async_force(state, *before, strict=True)
after = evaluate(state, 1)
captured = []
edgeless = set()
for number, (path, kind, pins) in enumerate(flops):
    clock, data = pins["C"], pins["D"]
    rising = kind.strip("$_").split("_")[1][0] == "P"
    first = (before[1] if rising else before[0])[clock]
    second = (after[0] if rising else after[1])[clock]
    edge = first & second
    steady = (before[0][clock] & after[0][clock]) | (before[1][clock] & after[1][clock])
    unsure = FULL & ~(edge | steady)
    if number in loaded and edge != FULL:
        edgeless.add(path)
    d_one, d_zero = before[0][data], before[1][data]
    q_one, q_zero = state[number]
    captured.append(((edge & d_one) | (steady & q_one) | (unsure & d_one & q_one),
                     (edge & d_zero) | (steady & q_zero) | (unsure & d_zero & q_zero)))
state = captured
for _ in range(20):
    if not async_force(state, *evaluate(state, 1), strict=False):
        break
else:
    fail("asynchronous sets and resets do not settle after the capture edge")

# BENCH FILES
os.makedirs(args.out, exist_ok=True)
with open(os.path.join(args.out, "chains.txt"), "w") as out:
    out.write(f"{args.patterns}\n")
    for chain in range(CHAINS):
        for position, name in enumerate(chains[chain]):
            out.write(f"{chain} {position} {name}\n")
unobserved = defaultdict(list)
with open(os.path.join(args.out, "load.mem"), "w") as load_file, open(os.path.join(args.out, "expect.mem"), "w") as expect_file:
    for pattern in range(args.patterns):
        for chain in range(CHAINS):
            address = f"@{(pattern * CHAINS + chain) * SLOTS:x}\n"
            load_file.write(address)
            expect_file.write(address)
            for name in chains[chain]:
                high, low = state[main_flop[name]]
                load_file.write(f"{load[name, pattern]}\n")
                if (high >> pattern) & 1:
                    expect_file.write("1\n")
                elif (low >> pattern) & 1:
                    expect_file.write("0\n")
                else:
                    expect_file.write("x\n")
                    unobserved[name].append(pattern)
with open(os.path.join(args.out, "inputs.mem"), "w") as out:
    for pattern in range(args.patterns):
        out.write("".join(str(bits[pattern]) for bits in port_bits) + "\n")

# UNOBSERVED FLOPS
# A register is named by its cell name without the bit index and the synthesis suffix.
def register(name):
    return re.sub(r"(\[\d+\])?(\$_\w+)?$", "", name)


with open(os.path.join(args.out, "unobserved.txt"), "w") as out:
    for name in sorted(unobserved):
        out.write(f"{name} {' '.join(str(pattern) for pattern in unobserved[name])}\n")
groups = Counter(register(name) for name in unobserved)
with open(os.path.join(args.out, "unobserved_registers.txt"), "w") as out:
    for name, count in sorted(groups.items()):
        out.write(f"{count:6d} {name}\n")
always = sum(len(patterns) == args.patterns for patterns in unobserved.values())
print(f"capture_expect: {len(position_of)} flops in {CHAINS} chains, {sum(map(len, lockups.values()))} lockup latches, "
      f"{args.patterns} patterns")
print(f"capture_expect: {len(gates)} gates, {len(flops)} flop primitives, boxes {dict(opaque)}")
print(f"capture_expect: {len(edgeless)} flops miss the capture edge in some pattern")
for pattern in range(args.patterns):
    count = sum(pattern in patterns for patterns in unobserved.values())
    print(f"capture_expect: pattern {pattern}: {count} flops unknown, not compared")
print(f"capture_expect: {len(unobserved)} flops unknown in some pattern ({always} in every one), "
      f"{len(groups)} registers, listed in unobserved.txt")
if args.unknown_limit is not None and len(unobserved) > args.unknown_limit:
    fail(f"{len(unobserved)} flops unknown, over the limit of {args.unknown_limit}")
