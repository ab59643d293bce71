import re
import sys
from collections import defaultdict

source, target = sys.argv[1:3]
text = open(source).read()
cells = list(re.finditer(r"^ (sky130_fd_sc_hd__\w+) (\S+)\s+\(([^;]*)\);", text, re.M))


def name(cell):
    return cell.group(2).lstrip("\\")


def pins(cell):
    return re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", cell.group(3))


def is_bypass(cell):
    return name(cell).rsplit("/", 1)[-1].startswith("bypass_")


def is_buffer(cell):
    return re.search(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|inv|clkinv)_\d+$", cell.group(1)) is not None


loads = defaultdict(list)
for number, cell in enumerate(cells):
    for pin, net in pins(cell):
        if pin not in ("X", "Y"):
            loads[net].append((number, pin))

# SCAN MODE TREE
# Nets that the scan_mode port reaches through buffers and inverters, the bypass logic's own taps included.
tree = {"scan_mode"}
waiting = ["scan_mode"]
while waiting:
    net = waiting.pop()
    for number, pin in loads[net]:
        if not is_buffer(cells[number]):
            continue
        for output, driven in pins(cells[number]):
            if output in ("X", "Y") and driven not in tree:
                tree.add(driven)
                waiting.append(driven)

# INVERTED SELECT
# Every pin of a bypass logic cell on that tree moves to an inverter of its net, one inverter for each net.
inverted = {}
moved = defaultdict(list)
logic = [cell for cell in cells if is_bypass(cell) and not is_buffer(cell)]
wrappers = {name(cell).rsplit("/", 1)[0] for cell in logic}
for net in sorted(tree):
    for number, pin in loads[net]:
        if is_bypass(cells[number]) and not is_buffer(cells[number]):
            inverted.setdefault(net, f"capture_select_inverted_{len(inverted)}")
            moved[number].append(pin)
if not wrappers:
    sys.exit(f"capture_bypass_select_inverted: {source} has no bypass cells")
missed = sorted(wrappers - {name(cells[number]).rsplit("/", 1)[0] for number in moved})
if missed:
    sys.exit(f"capture_bypass_select_inverted: no select found in {', '.join(missed)}")


def rewire(found):
    net = found.group(2).strip()
    return f".{found.group(1)}({inverted[net]})" if net in inverted else found.group(0)


pieces = []
end = 0
for number in sorted(moved):
    cell = cells[number]
    pieces += [text[end:cell.start(3)], re.sub(r"\.(\w+)\(([^()]*)\)", rewire, cell.group(3))]
    end = cell.end(3)
pieces.append(text[end:])
edited = "".join(pieces)

# The wires go ahead of the first cell, as a net must be declared before its use. An escaped name keeps the
# space that ends it.
escape = "\\"
wires = "".join(f" wire {inverter};\n" for inverter in inverted.values())
inverters = "".join(f" sky130_fd_sc_hd__inv_1 {inverter}_cell (.A({net + ' ' if net.startswith(escape) else net}), "
                    f".Y({inverter}));\n" for net, inverter in inverted.items())
first = cells[0].start()
last = edited.rindex("endmodule")
open(target, "w").write(edited[:first] + wires + edited[first:last] + inverters + edited[last:])
print(f"capture_bypass_select_inverted: {sum(map(len, moved.values()))} select pins of {len(moved)} bypass cells "
      f"in {len(wrappers)} wrappers moved to {len(inverted)} inverters")
