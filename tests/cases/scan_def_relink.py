import re
import sys

netlist, definition, target, chain, position, change = sys.argv[1:7]
chain, position = int(chain), int(position)


def verilog_name(name):
    plain = name.replace("\\[", "[").replace("\\]", "]")
    return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else "\\" + plain + " "


# Flops of the chain in the netlist's spelling
text = open(definition).read()
body = re.search(rf"^- chain{chain}\n  \+ START PIN \S+\n  \+ ORDERED\n(.*?)^  \+ STOP", text, re.M | re.S)
flops = [verilog_name(name) for name in re.findall(r"^    (\S+) \( IN SCD \)", body.group(1), re.M)] if body else []
if position + 1 >= len(flops):
    sys.exit(f"scan_def_relink: chain {chain} has no flops {position} and {position + 1}")

text = open(netlist).read()


def statement(name):
    found = re.search(rf"^ \S+ {re.escape(name)} ?\([^;]*?\.SCD\(([^)]*)\)[^;]*\);", text, re.M)
    if not found:
        sys.exit(f"scan_def_relink: no flop {name} in {netlist}")
    return found


# A bypass gives the next flop this flop's scan input, and an invert puts one inverter before this flop's.
here = statement(flops[position])
if change == "bypass":
    edited = statement(flops[position + 1])
    replacement = f".SCD({here.group(1)})"
    added = ""
elif change == "invert":
    edited = here
    replacement = ".SCD(scan_def_test_inverted)"
    added = f" wire scan_def_test_inverted;\n sky130_fd_sc_hd__inv_1 scan_def_test_inverter (.A({here.group(1)}),\n" \
            "    .Y(scan_def_test_inverted));\n"
else:
    sys.exit(f"scan_def_relink: unknown change {change}")
cell = edited.group(0)
cell = cell[:edited.start(1) - edited.start() - 5] + replacement + cell[edited.end(1) - edited.start() + 1:]
text = text[:edited.start()] + added + cell + text[edited.end():]
open(target, "w").write(text)
print(f"scan_def_relink: {change} at flop {position} of chain {chain} ({flops[position].strip()})")
