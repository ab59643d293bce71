import re
import sys

source, target, name = sys.argv[1:4]
text = open(source).read()
found = [cell for cell in re.finditer(r"^ (\S+) (\S+)\s+\(([^;]*)\);", text, re.M) if cell.group(2).lstrip("\\") == name]
if len(found) != 1:
    sys.exit(f"bypass_equiv_mux_swapped: {len(found)} cells named {name}")
cell = found[0]
if "__mux2_" not in cell.group(1):
    sys.exit(f"bypass_equiv_mux_swapped: {name} is a {cell.group(1)}, not a mux2")

# Outside scan mode the multiplexer now passes the bypass word's bit in place of the macro's.
nets = {pin: re.search(rf"\.{pin}\(([^()]*)\)", cell.group(3)).group(1) for pin in ("A0", "A1")}
swapped = re.sub(r"\.(A0|A1)\([^()]*\)", lambda pin: f".{pin.group(1)}({nets['A1' if pin.group(1) == 'A0' else 'A0']})",
                 cell.group(0))
open(target, "w").write(text[:cell.start()] + swapped + text[cell.end():])
print(f"bypass_equiv_mux_swapped: {name} has A0 ({nets['A1'].strip()}) and A1 ({nets['A0'].strip()}) swapped")
