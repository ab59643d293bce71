import argparse
import itertools
import re
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="routed flat netlist")
parser.add_argument("--liberty", action="append", required=True, help="standard cell or macro Liberty")
parser.add_argument("--lef", action="append", default=[], help="cell LEF, for cells that have no Liberty view")
parser.add_argument("--sdc", required=True, help="capture-mode constraints with the case analysis")
parser.add_argument("--name", default="", help="release or build named in the output")
parser.add_argument("--report-only", action="store_true",
                    help="print the macro-front count without failing on it")
parser.add_argument("--show", type=int, default=40, help="cells listed by name in each class that has a list")
args = parser.parse_args()
started = time.time()


class CheckError(Exception):
    pass


def fail(message):
    print(f"OBSERVABILITY FAIL: {message}")
    sys.exit(1)


# REACH BITS
OBSERVED = 1
CLOCK = 2
SCAN = 4
RESET = 8
BLOCKED = 16
LATCH_DATA = 32
MACRO_SHIFT = 6


# LIBERTY TOKENS
LIBERTY_TOKEN = re.compile(r'(/\*.*?\*/|//[^\n]*|\\[ \t]*\r?\n)|("(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"\\]+)|(\S)',
                           re.S)
KEPT_GROUPS = {"library", "cell", "pin", "bus", "ff", "latch", "statetable", "test_cell", "type", "memory"}


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(3):
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"{path} line {line}: unreadable character {match.group(3)!r}")
        if match.group(2):
            yield match.group(2), match.start()


def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    stream = liberty_tokens(text, path)
    outside = Group("file", [])
    stack = [outside]
    skip_depth = 0
    statement = []
    for token, position in stream:
        if token == "{":
            if len(statement) < 3 or statement[1] != "(" or statement[-1] != ")":
                line = text.count("\n", 0, position) + 1
                raise CheckError(f"{path} line {line}: a group without a name")
            if skip_depth or statement[0] not in KEPT_GROUPS:
                skip_depth += 1
            else:
                names = [name.strip('"') for name in "".join(statement[2:-1]).split(",")]
                group = Group(statement[0], names)
                stack[-1].groups.append(group)
                stack.append(group)
            statement = []
        elif token == "}":
            if statement:
                line = text.count("\n", 0, position) + 1
                raise CheckError(f"{path} line {line}: an unfinished statement before the group closes")
            if skip_depth:
                skip_depth -= 1
            elif len(stack) > 1:
                stack.pop()
            else:
                line = text.count("\n", 0, position) + 1
                raise CheckError(f"{path} line {line}: a group closes that was never opened")
        elif token == ";":
            if not skip_depth and len(statement) >= 3 and statement[1] == ":":
                stack[-1].attributes[statement[0]] = " ".join(statement[2:]).strip('"')
            statement = []
        else:
            statement.append(token)
            if len(statement) == 3 and statement[1] == ":":
                # Some attributes end at the line without a semicolon.
                after = position + len(token)
                while text[after:after + 1] in (" ", "\t"):
                    after += 1
                if text[after:after + 1] in ("\r", "\n", ""):
                    if not skip_depth:
                        stack[-1].attributes[statement[0]] = statement[2].strip('"')
                    statement = []
    if skip_depth or len(stack) != 1:
        raise CheckError(f"{path} ends inside a group")
    libraries = outside.children("library")
    if len(libraries) != 1:
        raise CheckError(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


# BOOLEAN FUNCTIONS
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()&*|+^])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot read the function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            node = either()
            if take() != ")":
                raise CheckError(f"unbalanced brackets in {text!r}")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CheckError(f"cannot read the function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    # A space between two terms is an AND.
    def both():
        node = exclusive()
        while peek() is not None and (peek() in ("&", "*", "(", "!") or re.match(r"[\w]", peek())):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if index != len(tokens):
        raise CheckError(f"cannot read the function {text!r}")
    return tree


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] != "const":
        for branch in tree[1:]:
            variables(branch, found)
    return found


def compile_function(tree, order):
    def code(node):
        if node[0] == "const":
            return str(node[1])
        if node[0] == "var":
            if node[1] not in order:
                raise CheckError(f"the function names {node[1]}, which is no pin of the cell")
            return f"v[{order.index(node[1])}]"
        if node[0] == "not":
            return f"(1^{code(node[1])})"
        operator = {"and": "&", "or": "|", "xor": "^"}[node[0]]
        return f"({code(node[1])}{operator}{code(node[2])})"
    return eval(f"lambda v: {code(tree)}")


# CELL MODELS
class Model:
    def __init__(self, name):
        self.name = name
        self.kind = "combinational"
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.functions = {}
        self.scan_pins = set()
        self.next_state = None
        self.clear = None
        self.preset = None
        self.event_pins = set()
        self.async_pins = set()
        self.state = None
        self.problem = None


def bus_bits(library, bus, group_name):
    types = {group.names[0]: group for group in library.children("type") if group.names}
    type_name = bus.attributes.get("bus_type")
    if type_name not in types:
        raise CheckError(f"bus {group_name} has no type that the Liberty defines")
    first = int(types[type_name].attributes.get("bit_from", 0))
    last = int(types[type_name].attributes.get("bit_to", 0))
    step = 1 if last >= first else -1
    return [f"{group_name}[{bit}]" for bit in range(first, last + step, step)]


def build_model(library, cell):
    model = Model(cell.names[0])
    pins = []
    for pin in cell.children("pin"):
        for name in pin.names:
            pins.append((name, pin))
    for bus in cell.children("bus"):
        bits = bus_bits(library, bus, bus.names[0])
        model.buses[bus.names[0]] = bits
        for bit in bits:
            pins.append((bit, bus))
    for name, pin in pins:
        direction = pin.attributes.get("direction")
        if direction == "input":
            model.inputs.append(name)
        elif direction == "output":
            model.outputs.append(name)
            if "function" in pin.attributes:
                model.functions[name] = parse_function(pin.attributes["function"])
        elif direction == "inout":
            model.problem = f"{model.name} has an inout pin {name}"

    for test in cell.children("test_cell"):
        for pin in test.children("pin"):
            if pin.attributes.get("signal_type") in ("test_scan_in", "test_scan_in_inverted", "test_scan_enable",
                                                      "test_scan_enable_inverted"):
                model.scan_pins.update(pin.names)

    flops = cell.children("ff")
    latches = cell.children("latch")
    state_tables = cell.children("statetable")
    if cell.children("memory"):
        model.kind = "macro"
    elif not model.outputs:
        model.kind = "empty"
    elif flops or latches:
        storage = (flops or latches)[0]
        model.kind = "flop" if flops else "latch"
        model.state = storage.names[:2]
        if flops:
            model.next_state = parse_function(storage.attributes["next_state"])
            model.event_pins = variables(parse_function(storage.attributes["clocked_on"]))
        else:
            model.next_state = parse_function(storage.attributes["data_in"])
            model.event_pins = variables(parse_function(storage.attributes["enable"]))
        for key in ("clear", "preset"):
            if key in storage.attributes:
                tree = parse_function(storage.attributes[key])
                setattr(model, key, tree)
                model.async_pins |= variables(tree)
    elif "clock_gating_integrated_cell" in cell.attributes:
        style = cell.attributes["clock_gating_integrated_cell"]
        clock = [name for name, pin in pins if pin.attributes.get("clock_gate_clock_pin") == "true"]
        enables = [name for name, pin in pins if pin.attributes.get("clock_gate_enable_pin") == "true"
                   or pin.attributes.get("clock_gate_test_pin") == "true"]
        gated = [name for name, pin in pins if pin.attributes.get("clock_gate_out_pin") == "true"]
        known = style.startswith(("latch_posedge", "latch_negedge"))
        if len(clock) != 1 or not enables or len(gated) != 1 or not known:
            model.problem = f"{model.name} is a clock gate of an unknown form ({style})"
        else:
            # The enable latch is taken as transparent, which gives the gate's output for constant enables.
            enable = " | ".join(enables)
            text = f"{clock[0]} & ({enable})" if style.startswith("latch_posedge") else f"{clock[0]} | !({enable})"
            model.functions[gated[0]] = parse_function(text)
            model.kind = "clock gate"
    elif state_tables:
        model.problem = f"{model.name} has a state table that is no clock gate"
    if model.kind in ("combinational", "clock gate", "flop", "latch"):
        for name in model.outputs:
            if name not in model.functions:
                model.problem = model.problem or f"{model.name} has no function on output {name}"
    if model.kind == "combinational" and model.functions and all(
            tree[0] == "const" for tree in model.functions.values()) and not model.inputs:
        model.kind = "tie"

    order = model.inputs + (model.state or [])
    model.compiled = {name: compile_function(tree, order) for name, tree in model.functions.items()}
    if model.next_state:
        model.compiled_next = compile_function(model.next_state, order)
    model.compiled_clear = compile_function(model.clear, order) if model.clear else None
    model.compiled_preset = compile_function(model.preset, order) if model.preset else None
    return model


# PIN ANALYSIS
# Every assignment of the free inputs is tried, which is cheap for standard cells and cached by constant pattern.
analysis_cache = {}


def enumerate_values(model, constants, free):
    values = list(constants) + [0] * len(model.state or [])
    for combination in itertools.product((0, 1), repeat=len(free)):
        for index, value in zip(free, combination):
            values[index] = value
        yield values


def settle_state(model, constants):
    if model.kind not in ("flop", "latch"):
        return None
    free = [index for index, value in enumerate(constants) if value is None]
    outcomes = {"clear": set(), "preset": set()}
    for key, function in (("clear", model.compiled_clear), ("preset", model.compiled_preset)):
        if function is None:
            outcomes[key].add(0)
            continue
        for values in enumerate_values(model, constants, free):
            outcomes[key].add(function(values))
    if outcomes["clear"] == {1} and outcomes["preset"] == {0}:
        return 0
    if outcomes["preset"] == {1} and outcomes["clear"] == {0}:
        return 1
    return None


def analyze(model, constants):
    key = (model.name, constants)
    if key in analysis_cache:
        return analysis_cache[key]
    inputs = len(model.inputs)
    free = [index for index, value in enumerate(constants) if value is None]
    outputs = {}
    roles = [None] * inputs
    forced = settle_state(model, constants)

    if model.kind in ("combinational", "clock gate", "tie"):
        passes = [[] for _ in range(inputs)]
        for output in model.outputs:
            function = model.compiled[output]
            seen = set()
            depends = set()
            for values in enumerate_values(model, constants, free):
                result = function(values)
                seen.add(result)
                for index in free:
                    if index in depends:
                        continue
                    values[index] ^= 1
                    if function(values) != result:
                        depends.add(index)
                    values[index] ^= 1
            outputs[output] = seen.pop() if len(seen) == 1 else None
            for index in depends:
                passes[index].append(output)
        roles = [tuple(items) if items else BLOCKED for items in passes]

    elif model.kind in ("flop", "latch"):
        state_free = forced is None
        for output in model.outputs:
            function = model.compiled[output]
            seen = set()
            for values in enumerate_values(model, constants, free):
                states = ((0, 1), (1, 0)) if state_free else ((forced, 1 - forced),)
                for state in states:
                    values[inputs:] = state
                    seen.add(function(values))
            outputs[output] = seen.pop() if len(seen) == 1 else None
        depends = set()
        if state_free:
            for values in enumerate_values(model, constants, free):
                for state in (0, 1):
                    values[inputs:] = (state, 1 - state)
                    result = model.compiled_next(values)
                    for index in free:
                        values[index] ^= 1
                        if model.compiled_next(values) != result:
                            depends.add(index)
                        values[index] ^= 1
        for index, name in enumerate(model.inputs):
            if name in model.scan_pins:
                roles[index] = SCAN
            elif name in model.event_pins:
                roles[index] = CLOCK
            elif name in model.async_pins:
                roles[index] = RESET
            elif index in depends:
                roles[index] = OBSERVED if model.kind == "flop" else LATCH_DATA
            else:
                roles[index] = BLOCKED
    analysis_cache[key] = (outputs, roles)
    return outputs, roles


# NETLIST
VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/"
                           r"|(\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S)", re.S)


class Netlist:
    def __init__(self):
        self.net_ids = {}
        self.net_names = []
        self.vectors = {}
        self.ports = {}
        self.cells = []
        self.assigns = []

    def net(self, name):
        identity = self.net_ids.get(name)
        if identity is None:
            identity = len(self.net_names)
            self.net_ids[name] = identity
            self.net_names.append(name)
        return identity


CONSTANT_NETS = ("1'b0", "1'b1")


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$", token)
    width = int(match.group(1)) if match.group(1) else 32
    digits = match.group(3).replace("_", "").lower()
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    if re.search(r"[xz?]", digits):
        if base == 10:
            return [None] * width
        size = {2: 1, 8: 3, 16: 4}[base]
        bits = []
        for digit in digits:
            bits += [None] * size if digit in "xz?" else [int(bit) for bit in format(int(digit, base), f"0{size}b")]
    else:
        bits = [int(bit) for bit in format(int(digits, base), "b")]
    bits = ([0] * width + bits)[-width:]
    return bits


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not text.strip():
        raise CheckError(f"{path} is empty")
    netlist = Netlist()
    for name in CONSTANT_NETS:
        netlist.net(name)
    floating = netlist.net("1'bx")
    tokens = [(match.group(1), match.start()) for match in VERILOG_TOKEN.finditer(text) if match.group(1)]
    index = 0

    def where():
        position = tokens[min(index, len(tokens) - 1)][1]
        return f"{path} line {text.count(chr(10), 0, position) + 1}"

    def peek():
        return tokens[index][0] if index < len(tokens) else None

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise CheckError(f"{path} ends inside a statement")
        token = tokens[index][0]
        if expected is not None and token != expected:
            raise CheckError(f"{where()}: expected {expected!r}, found {token!r}")
        index += 1
        return token

    def name():
        token = take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            raise CheckError(f"{where()}: expected a name, found {token!r}")
        return token

    def number():
        token = take()
        if not token.isdigit():
            raise CheckError(f"{where()}: expected a number, found {token!r}")
        return int(token)

    def span():
        take("[")
        high = number()
        low = high
        if peek() == ":":
            take()
            low = number()
        take("]")
        return high, low

    def bits(base, high, low):
        step = -1 if high >= low else 1
        return [netlist.net(f"{base}[{bit}]") for bit in range(high, low + step, step)]

    def expression():
        if peek() == "{":
            take()
            found = expression()
            while peek() == ",":
                take()
                found += expression()
            take("}")
            return found
        token = peek()
        if token and re.match(r"\d*'", token):
            take()
            return [floating if bit is None else bit for bit in constant_bits(token)]
        base = name()
        if peek() == "[":
            high, low = span()
            return bits(base, high, low)
        if base in netlist.vectors:
            return bits(base, *netlist.vectors[base])
        return [netlist.net(base)]

    def declared_names():
        found = [name()]
        while peek() == ",":
            take()
            found.append(name())
        take(";")
        return found

    modules = 0
    while index < len(tokens):
        keyword = take()
        if keyword == "module":
            modules += 1
            if modules > 1:
                raise CheckError(f"{where()}: a second module, so the netlist is not flat")
            netlist.top = name()
            if peek() == "(":
                take()
                while peek() != ")":
                    take()
                take(")")
            take(";")
        elif keyword in ("input", "output", "inout", "wire"):
            width = span() if peek() == "[" else None
            for declared in declared_names():
                if width:
                    netlist.vectors[declared] = width
                    members = bits(declared, *width)
                else:
                    members = [netlist.net(declared)]
                if keyword != "wire":
                    for member in members:
                        netlist.ports[member] = keyword
        elif keyword == "assign":
            target = expression()
            take("=")
            source = expression()
            take(";")
            if len(target) != len(source):
                raise CheckError(f"{where()}: an assignment of {len(source)} bits to {len(target)}")
            netlist.assigns += zip(target, source)
        elif keyword == "endmodule":
            continue
        elif re.match(r"\\|[A-Za-z_]", keyword):
            cell_type = keyword.lstrip("\\")
            instance = name()
            take("(")
            pins = []
            while peek() != ")":
                if peek() != ".":
                    raise CheckError(f"{where()}: {instance} is connected by position")
                take(".")
                pin = name()
                take("(")
                connected = expression() if peek() != ")" else []
                take(")")
                pins.append((pin, connected))
                if peek() == ",":
                    take()
            take(")")
            take(";")
            netlist.cells.append((cell_type, instance, pins))
        else:
            index -= 1
            raise CheckError(f"{where()}: cannot read the statement at {keyword!r}")
    if modules != 1:
        raise CheckError(f"{path} holds no module")
    return netlist


# PHYSICAL CELLS
# Tap and fill cells have no Liberty view. They are known from the LEF, where every pin is a supply.
def read_physical_cells(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    found = {}
    macro = None
    signals = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["MACRO"] and len(words) == 2:
            macro, signals = words[1], 0
        elif words[:1] == ["PIN"] and macro:
            signals += 1
        elif words[:1] == ["USE"] and macro and len(words) > 1 and words[1] in ("POWER", "GROUND"):
            signals -= 1
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == macro:
            found[macro] = signals == 0
            macro = None
    if not found:
        raise CheckError(f"{path} describes no cell")
    return {name for name, physical in found.items() if physical}


# CASE ANALYSIS
def read_case_analysis(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    found = {}
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text.startswith("set_case_analysis"):
            continue
        match = re.match(r"set_case_analysis\s+(0|1|zero|one)\s+\[get_ports\s+(\{[^}]*\}|[^\s\]]+)\s*\]$", text)
        if not match:
            raise CheckError(f"{path} line {number}: cannot read {text!r}")
        value = 1 if match.group(1) in ("1", "one") else 0
        for port in match.group(2).strip("{}").split():
            found[port] = value
    if not found:
        raise CheckError(f"{path} sets no case analysis")
    return found


# LOADING
try:
    models = {}
    for path in args.liberty:
        library = read_liberty(path)
        for cell in library.children("cell"):
            # A cell that cannot be modelled fails the check only where the netlist uses it.
            try:
                models[cell.names[0]] = build_model(library, cell)
            except (CheckError, KeyError) as error:
                models[cell.names[0]] = Model(cell.names[0])
                models[cell.names[0]].problem = f"{cell.names[0]} cannot be modelled: {error}"
    physical = set()
    for path in args.lef:
        physical |= read_physical_cells(path)
    for name in physical:
        if name not in models:
            models[name] = Model(name)
            models[name].kind = "empty"
    case_analysis = read_case_analysis(args.sdc)
    netlist = read_netlist(args.netlist)
except CheckError as error:
    fail(str(error))
read_seconds = time.time() - started

# ALIASES
parent = list(range(len(netlist.net_names)))


def root(net):
    while parent[net] != net:
        parent[net] = parent[parent[net]]
        net = parent[net]
    return net


for target, source in netlist.assigns:
    first, second = root(target), root(source)
    if first != second:
        # The constant and port nets stay the representatives.
        if second < 3 or (second in netlist.ports and first not in netlist.ports and first >= 3):
            first, second = second, first
        parent[second] = first
if root(0) == root(1):
    fail(f"{args.netlist} joins the constants 0 and 1")

# CONNECTIONS
net_count = len(netlist.net_names)
drivers = [None] * net_count
loads = [[] for _ in range(net_count)]
cells = []
left_out = {}
unknown_types = {}
problems = []
unconnected_inputs = 0
for cell_type, instance, pins in netlist.cells:
    model = models.get(cell_type)
    if model is None:
        unknown_types[cell_type] = unknown_types.get(cell_type, 0) + 1
        continue
    if model.problem:
        problems.append(f"{instance}: {model.problem}")
        continue
    if model.kind == "empty":
        strays = [pin for pin, connected in pins if connected and pin not in model.inputs]
        if strays:
            problems.append(f"{instance}: {cell_type} has no output and no pin {strays[0]}")
        left_out[cell_type] = left_out.get(cell_type, 0) + 1
        continue
    connections = {}
    for pin, connected in pins:
        names = model.buses.get(pin, [pin])
        if not connected:
            continue
        if len(names) != len(connected):
            problems.append(f"{instance}: pin {pin} has {len(names)} bits and {len(connected)} connections")
            continue
        for bit, net in zip(names, connected):
            if bit not in model.inputs and bit not in model.outputs:
                problems.append(f"{instance}: {cell_type} has no pin {bit}")
                continue
            connections[bit] = root(net)
    index = len(cells)
    inputs = [connections.get(pin, -1) for pin in model.inputs]
    outputs = [connections.get(pin, -1) for pin in model.outputs]
    unconnected_inputs += inputs.count(-1)
    for position, net in enumerate(outputs):
        if net < 0:
            continue
        if net < 3:
            problems.append(f"{instance}: output {model.outputs[position]} drives a constant")
        elif drivers[net] is not None:
            problems.append(f"{netlist.net_names[net]} has two drivers")
        else:
            drivers[net] = (index, position)
    for position, net in enumerate(inputs):
        if net >= 0:
            loads[net].append((index, position))
    cells.append((instance, model, inputs, outputs))

for net, direction in netlist.ports.items():
    net = root(net)
    if direction == "input":
        if drivers[net] is not None:
            problems.append(f"input port {netlist.net_names[net]} is driven inside the block")
        drivers[net] = "port"
    elif direction == "inout":
        problems.append(f"port {netlist.net_names[net]} is an inout")

if unknown_types:
    listed = ", ".join(f"{name} ({count})" for name, count in sorted(unknown_types.items()))
    fail(f"{args.netlist} uses cells that no Liberty describes: {listed}")
if problems:
    for line in problems[:20]:
        print(line)
    fail(f"{args.netlist}: {len(problems)} cells or nets cannot be analysed, such as {problems[0]}")
port_names = {netlist.net_names[net]: root(net) for net in netlist.ports}
for port in case_analysis:
    if port not in port_names or netlist.ports[netlist.net_ids[port]] != "input":
        fail(f"the case analysis names {port}, which is no input port of {netlist.top}")

# CONSTANT PROPAGATION
constant = [None] * net_count
constant[root(0)] = 0
constant[root(1)] = 1
for port, value in case_analysis.items():
    constant[port_names[port]] = value

undriven = [net for net in range(3, net_count) if root(net) == net and loads[net] and drivers[net] is None]
pending = list(range(len(cells)))
queued = [True] * len(cells)
while pending:
    index = pending.pop()
    queued[index] = False
    instance, model, inputs, outputs = cells[index]
    if model.kind == "macro":
        continue
    values, _ = analyze(model, tuple(constant[net] if net >= 0 else None for net in inputs))
    for pin, net in zip(model.outputs, outputs):
        value = values.get(pin)
        if net < 0 or value is None or constant[net] is not None:
            continue
        constant[net] = value
        for load, _ in loads[net]:
            if not queued[load]:
                queued[load] = True
                pending.append(load)

# PIN ROLES
roles = []
for index, (instance, model, inputs, outputs) in enumerate(cells):
    constants = tuple(constant[net] if net >= 0 else None for net in inputs)
    roles.append(None if model.kind == "macro" else analyze(model, constants)[1])

macro_cells = [index for index, cell in enumerate(cells) if cell[1].kind == "macro"]
macro_bit = {}
for number, index in enumerate(macro_cells):
    macro_bit[index] = 1 << (MACRO_SHIFT + number)
    roles[index] = [macro_bit[index]] * len(cells[index][2])


# LOCKUP LATCHES
# A latch that only passes the scan path on is a lockup latch, and its data input counts as a scan input.
output_nets = {root(net) for net, direction in netlist.ports.items() if direction == "output"}
for index, (instance, model, inputs, outputs) in enumerate(cells):
    if model.kind != "latch":
        continue
    reached = 0
    seen = set()
    frontier = [net for net in outputs if net >= 0]
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in output_nets:
            reached |= OBSERVED
        for load, position in loads[net]:
            role = roles[load][position]
            if isinstance(role, tuple):
                frontier += [cells[load][3][cells[load][1].outputs.index(pin)] for pin in role]
            else:
                reached |= role
    lockup = not reached & OBSERVED and reached & (SCAN | LATCH_DATA)
    roles[index] = [(SCAN if lockup else OBSERVED) if role == LATCH_DATA else role for role in roles[index]]

# REACH
# Each net collects what its loads reach, backwards from the flops, ports and macros through every unblocked input.
reach = [0] * net_count
for net in output_nets:
    reach[net] |= OBSERVED
feeds = [dict() for _ in cells]
for index, (instance, model, inputs, outputs) in enumerate(cells):
    for position, net in enumerate(inputs):
        if net < 0:
            continue
        role = roles[index][position]
        if isinstance(role, tuple):
            for pin in role:
                feeds[index].setdefault(model.outputs.index(pin), []).append(net)
        else:
            reach[net] |= role

work = [net for net in range(net_count) if reach[net]]
while work:
    net = work.pop()
    driver = drivers[net]
    if driver is None or driver == "port":
        continue
    index, position = driver
    bits = reach[net]
    for source in feeds[index].get(position, ()):
        if reach[source] | bits != reach[source]:
            reach[source] |= bits
            work.append(source)

# CLASSES
CLASSES = [
    ("observed", "reach a flop's data input or an output port"),
    ("macro front", "reach SRAM macro pins and nothing observed"),
    ("clock", "reach clock pins only"),
    ("scan path", "reach scan data inputs only"),
    ("reset", "reach asynchronous clear or set pins only"),
    ("constant", "output constant under the case analysis"),
    ("blocked", "every path blocked by a constant"),
    ("tie", "tie cells"),
    ("open output", "no output connected"),
    ("other", "listed by name"),
]
MACRO_BITS = ~((1 << MACRO_SHIFT) - 1)


def only(bits, wanted):
    return bits & wanted and not bits & ~(wanted | BLOCKED)


members = {name: [] for name, _ in CLASSES}
macro_counts = {index: 0 for index in macro_cells}
reached_pins = {}
for index, (instance, model, inputs, outputs) in enumerate(cells):
    if model.kind == "macro":
        continue
    connected = [net for net in outputs if net >= 0]
    bits = 0
    for net in connected:
        bits |= reach[net]
    if bits & OBSERVED:
        group = "observed"
    elif model.kind == "tie":
        group = "tie"
    elif not connected:
        group = "open output"
    elif all(constant[net] is not None for net in connected):
        group = "constant"
    elif bits & MACRO_BITS and not bits & (CLOCK | RESET):
        group = "macro front"
        for macro in macro_cells:
            if bits & macro_bit[macro]:
                macro_counts[macro] += 1
    elif only(bits, CLOCK):
        group = "clock"
    elif only(bits, SCAN):
        group = "scan path"
    elif only(bits, RESET):
        group = "reset"
    elif bits == BLOCKED:
        group = "blocked"
    else:
        group = "other"
        labels = [label for bit, label in ((CLOCK, "clock"), (SCAN, "scan"), (RESET, "reset"), (BLOCKED, "blocked"))
                  if bits & bit]
        if bits & MACRO_BITS:
            labels.append("macro")
        reached_pins[index] = "reaches " + ", ".join(labels) + " pins" if labels else "its outputs drive nothing"
    members[group].append(index)

# REPORT
title = f" ({args.name})" if args.name else ""
print(f"netlist {args.netlist}{title}")
print("case analysis " + ", ".join(f"{port}={value}" for port, value in sorted(case_analysis.items()))
      + f" from {args.sdc}")
print(f"cells analysed {len(cells) - len(macro_cells)}")
print()
print(f"{'class':<12} {'cells':>7}  cells that")
for name, meaning in CLASSES:
    print(f"{name:<12} {len(members[name]):>7}  {meaning}")
print()

left = [f"{count} {name}" for name, count in sorted(left_out.items())]
left.append(f"{len(macro_cells)} SRAM macros")
print("left out, having no output: " + ", ".join(left[:-1]))
print(f"left out, {left[-1]}: their inputs end a path and their outputs are taken as unknown")
print(f"unconnected cell inputs, taken as unknown: {unconnected_inputs}")
print(f"nets with loads and no driver, taken as unknown: {len(undriven)}")
for net in undriven[:5]:
    print(f"  {netlist.net_names[net]}")

print()
print("cells in front of each macro (a cell may reach several)")
for macro in macro_cells:
    print(f"  {cells[macro][0]:<44} {macro_counts[macro]:>6}")
for name in ("macro front", "other"):
    if not members[name]:
        continue
    print()
    print(f"{name} cells")
    for index in members[name][:args.show]:
        instance, model = cells[index][:2]
        print(f"  {instance:<56} {model.name:<32} {reached_pins.get(index, '')}".rstrip())
    if len(members[name]) > args.show:
        print(f"  and {len(members[name]) - args.show} more")

print()
print(f"run time {time.time() - started:.1f} s, of which reading {read_seconds:.1f} s")
front = len(members["macro front"])
if args.report_only:
    print(f"OBSERVABILITY REPORT ONLY: {front} cells in front of the SRAM macro pins reach no flop or output port "
          f"in capture{title}. This figure is reported and not checked.")
elif front:
    print(f"OBSERVABILITY FAIL: {front} cells in front of the SRAM macro pins reach no flop or output port "
          f"in capture{title}")
    sys.exit(1)
else:
    print(f"OBSERVABILITY PASS: every cell in front of the SRAM macro pins reaches a flop or output port "
          f"in capture{title}")
