import re
import sys
from collections import Counter, defaultdict

USAGE = "usage: bypass_cells.py BEFORE_NETLIST AFTER_NETLIST TOP EDITS_OUT"
WRAPPERS = ("sram_512x32", "sram_256x32")
READ_PORTS = ("rdata", "rdata1")
MACRO = "u_macro"
PREFIX = "bypass_"


def fail(message):
    sys.exit(f"bypass_cells: {message}")


# NETLIST READER
# Structural Verilog as the synthesis writes it: ports, wires, cell instances with named connections, escaped names
# and bit concatenations.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdh][0-9a-fA-FxXzZ]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.cells = {}   # name -> (type, {pin: [bits]})


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    items = tokens(open(path).read())
    modules = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def expect(value):
        found = take()
        if found != value:
            fail(f"{path}: expected '{value}', found '{found}' at token {position}")

    def bits(module):
        # One connection: a name, a bit or range of a name, a constant or a concatenation; most significant first.
        token = take()
        if token == "{":
            result = []
            while True:
                result.extend(bits(module))
                token = take()
                if token == "}":
                    return result
                if token != ",":
                    fail(f"{path}: '{token}' in a concatenation")
        if "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "d": 10, "h": 16}[value[0]]
            number = int(value[1:], base)
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(size)))]
        name = name_of(token)
        if position < len(items) and items[position] == "[":
            take()
            high = int(take())
            token = take()
            if token == ":":
                low = int(take())
                expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            if token != "]":
                fail(f"{path}: '{token}' in a bit select")
            return [f"{name}[{high}]"]
        width = module.width.get(name)
        if width:
            high, low = width
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    while position < len(items):
        token = take()
        if token != "module":
            continue
        module = Module(name_of(take()))
        modules[module.name] = module
        expect("(")
        while True:
            token = take()
            if token == ")":
                break
            if token != ",":
                module.ports.append(name_of(token))
        expect(";")
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = None
                if items[position] == "[":
                    take()
                    high = int(take())
                    expect(":")
                    low = int(take())
                    expect("]")
                    width = (high, low)
                while True:
                    name = name_of(take())
                    if width:
                        module.width[name] = width
                    if token != "wire":
                        module.direction[name] = token
                    token_next = take()
                    if token_next == ";":
                        break
                    if token_next != ",":
                        fail(f"{path}: '{token_next}' in a declaration")
                continue
            if token == "assign":
                fail(f"{path}: module {module.name} has an assign, which this reader does not take")
            cell_type = name_of(token)
            instance = name_of(take())
            expect("(")
            pins = {}
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                if token != ".":
                    fail(f"{path}: '{token}' in the connections of {instance}")
                pin = name_of(take())
                expect("(")
                if items[position] == ")":
                    take()
                    pins[pin] = []
                    continue
                pins[pin] = bits(module)
                expect(")")
            expect(";")
            module.cells[instance] = (cell_type, pins)
    return modules


def port_bits(module, port):
    width = module.width.get(port)
    if not width:
        return [port]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{port}[{index}]" for index in range(high, low + step, step)]


def pin_bits(pin, count):
    # A bus pin's bits, most significant first, as the connection lists them.
    if count == 1:
        return [pin]
    return [f"{pin}[{index}]" for index in reversed(range(count))]


def wrapper_instances(modules, top):
    # Every SRAM wrapper instance below the top, with its path as the database names it and its module.
    found = []

    def walk(module, path):
        for instance, (cell_type, _) in module.cells.items():
            if cell_type not in modules:
                continue
            here = f"{path}/{instance}" if path else instance
            if cell_type.split("$")[0] in WRAPPERS:
                found.append((here, cell_type))
            else:
                walk(modules[cell_type], here)

    walk(modules[top], "")
    return dict(found)


def drivers(module):
    # Net bit -> (cell, pin bit) that drives it, by the pin names of the kit's cells and the macro's outputs.
    result = {}
    for instance, (cell_type, pins) in module.cells.items():
        for pin, nets in pins.items():
            output = pin in ("X", "Y", "Q", "Q_N", "GCLK", "HI", "LO") or pin.startswith("dout")
            if not output:
                continue
            for pin_bit, net in zip(pin_bits(pin, len(nets)), nets):
                result[net] = (instance, pin_bit)
    return result


def main():
    if len(sys.argv) != 5:
        fail(USAGE)
    before_path, after_path, top, out_path = sys.argv[1:]
    before = read_netlist(before_path)
    after = read_netlist(after_path)
    before_wrappers = wrapper_instances(before, top)
    after_wrappers = wrapper_instances(after, top)
    if sorted(before_wrappers) != sorted(after_wrappers):
        fail(f"the wrapper instances differ: {sorted(before_wrappers)} against {sorted(after_wrappers)}")
    if len(after_wrappers) != 9:
        fail(f"{len(after_wrappers)} SRAM wrappers found, not 9")

    lines = []
    totals = Counter()
    for path in sorted(after_wrappers):
        old = before[before_wrappers[path]]
        new = after[after_wrappers[path]]
        new_drivers = drivers(new)
        inputs = {bit for port in new.ports if new.direction.get(port) == "input" for bit in port_bits(new, port)}
        macro_type, macro_pins = new.cells[MACRO]
        macro_outputs = {}
        for pin, nets in macro_pins.items():
            if pin.startswith("dout"):
                for pin_bit, net in zip(pin_bits(pin, len(nets)), nets):
                    macro_outputs[net] = pin_bit

        # The cones of the read-data outputs.
        cone = set()
        outputs = []
        for port in READ_PORTS:
            if port not in new.direction:
                continue
            for bit in port_bits(new, port):
                outputs.append(bit)
                stack = [bit]
                while stack:
                    net = stack.pop()
                    if net in inputs or net in macro_outputs or net.startswith("1'b"):
                        continue
                    if net not in new_drivers:
                        fail(f"{path}: net {net} in the cone of {bit} has no driver")
                    cell = new_drivers[net][0]
                    if cell == MACRO:
                        continue
                    if cell in cone:
                        continue
                    cone.add(cell)
                    for pin, nets in new.cells[cell][1].items():
                        if pin not in ("X", "Y"):
                            stack.extend(nets)
        if not cone:
            fail(f"{path}: the read data has no logic in front of it; is the patch applied?")

        # The rest of the wrapper is release 1.4's. A cone cell that also feeds a cell outside the cones, such as a
        # shared inverter of scan_mode, is copied for the cones and counts as one of the rest too.
        outside_inputs = {net for cell, (_, pins) in new.cells.items() if cell not in cone
                          for pin, nets in pins.items() if not (pin in ("X", "Y", "Q", "GCLK") or pin.startswith("dout"))
                          for net in nets}
        shared = {cell for cell in cone
                  if any(net in outside_inputs for pin in ("X", "Y") for net in new.cells[cell][1].get(pin, []))}
        # Drive strengths may differ, since the new loads change the sizes that synthesis picks.
        def function(cell_type):
            return re.sub(r"_\d+$", "", cell_type)

        rest_after = Counter(function(new.cells[cell][0]) for cell in new.cells if cell not in cone or cell in shared)
        rest_before = Counter(function(cell_type) for cell_type, _ in old.cells.values())
        if rest_after != rest_before:
            print(f"bypass_cells: {path}: note: synthesis mapped the select logic otherwise: "
                  f"{sorted((rest_after - rest_before).items())} in place of {sorted((rest_before - rest_after).items())}; "
                  "the layout keeps release 1.4's cells, and the equivalence checks compare the two")

        # Input port bits at the cones' edges, each through a pin of release 1.4's wrapper, the macro first.
        old_uses = defaultdict(list)
        for cell, (cell_type, pins) in old.cells.items():
            for pin, nets in pins.items():
                for pin_bit, net in zip(pin_bits(pin, len(nets)), nets):
                    old_uses[net].append((0 if cell == MACRO else 1, cell, pin_bit))
        old_macro_pins = old.cells[MACRO][1]
        keys = {}
        for cell in sorted(cone):
            for pin, nets in new.cells[cell][1].items():
                for net in nets:
                    if net in inputs and net not in keys:
                        if not old_uses.get(net):
                            fail(f"{path}: input {net} reaches no cell of release 1.4's wrapper")
                        _, old_cell, old_pin = sorted(old_uses[net])[0]
                        keys[net] = f"in:{path}:{net}"
                        record = ["IN", keys[net], f"{path}/{old_cell}", old_pin]
                        # Where that cell is an inverter into a macro pin, the layout's repair may have replaced it:
                        # the stage then takes the input of the inverter that drives the macro pin.
                        old_type, old_pins = old.cells[old_cell]
                        if re.fullmatch(r"sky130_fd_sc_hd__(clk)?inv_\d+", old_type):
                            for macro_pin, macro_nets in old_macro_pins.items():
                                for macro_bit, macro_net in zip(pin_bits(macro_pin, len(macro_nets)), macro_nets):
                                    if macro_net == old_pins["Y"][0]:
                                        record += ["INV", f"{path}/{MACRO}", macro_bit]
                        lines.append(record)

        # Each macro output that the cones read moves to a new net; its old net keeps its loads and is driven by the
        # cone of the read-data bit that the output drove in release 1.4.
        old_macro = old.cells[MACRO][1]
        old_outputs = {}
        for pin, nets in old_macro.items():
            if pin.startswith("dout"):
                for pin_bit, net in zip(pin_bits(pin, len(nets)), nets):
                    old_outputs[net] = pin_bit
        for bit in outputs:
            if bit not in old_outputs:
                fail(f"{path}: {bit} was not a macro output in release 1.4")
            keys[bit] = f"out:{path}:{bit}"
            lines.append(["OLD", keys[bit], f"{path}/{MACRO}", old_outputs[bit]])
        for net, pin_bit in sorted(macro_outputs.items()):
            used = any(net in nets for cell in cone for nets in new.cells[cell][1].values())
            if used:
                keys[net] = f"new:{path}/{PREFIX}{net}"
                lines.append(["SPLIT", f"{path}/{MACRO}", pin_bit, f"{path}/{PREFIX}{net}"])

        # Nets inside the cones, then the cells.
        for cell in sorted(cone):
            for pin, nets in new.cells[cell][1].items():
                for net in nets:
                    if net not in keys and not net.startswith("1'b"):
                        keys[net] = f"new:{path}/{PREFIX}{net}"
                        lines.append(["NET", f"{path}/{PREFIX}{net}"])
        for cell in sorted(cone):
            cell_type, pins = new.cells[cell]
            record = ["CELL", f"{path}/{PREFIX}{cell}", cell_type]
            for pin, nets in sorted(pins.items()):
                if len(nets) != 1:
                    fail(f"{path}: cell {cell} pin {pin} has {len(nets)} bits")
                if nets[0].startswith("1'b"):
                    fail(f"{path}: cell {cell} pin {pin} is tied to a constant")
                record += [pin, keys[nets[0]]]
            lines.append(record)
            totals[cell_type] += 1
        print(f"bypass_cells: {path}: {len(cone)} cells, {len(outputs)} read-data bits, {len(keys)} nets at or in the cones")

    with open(out_path, "w") as handle:
        handle.write("# Generated by eco/bypass_cells.py from the synthesized netlists of release 1.4 and of the patched RTL.\n")
        for line in lines:
            handle.write("\t".join(line) + "\n")
    count = sum(totals.values())
    print(f"bypass_cells: {count} cells to add: " + ", ".join(f"{number} {name}" for name, number in sorted(totals.items())))


main()
