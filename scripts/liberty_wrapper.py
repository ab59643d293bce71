import re
import sys

library, target, top = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(library).read()
cell = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, re.M)
if not cell:
    sys.exit(f"liberty_wrapper: {library} holds no cell")

# PORTS
# Bus bits stand as pin groups of their own, so each bus is rebuilt from its bits' indices.
ports = {}
for pin in re.finditer(r'(?<![\w])pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text[cell.end():]):
    name, direction = pin.group(1), pin.group(2)
    bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
    entry = ports.setdefault(base, {"direction": direction, "bits": []})
    if entry["direction"] != direction:
        sys.exit(f"liberty_wrapper: the bits of {base} differ in direction")
    if index is not None:
        entry["bits"].append(index)
if not ports:
    sys.exit(f"liberty_wrapper: the cell {cell.group(1)} has no pins")

lines = [f"module {top} ({', '.join(ports)});"]
for name, entry in ports.items():
    width = f"[{max(entry['bits'])}:{min(entry['bits'])}] " if entry["bits"] else ""
    lines.append(f"  {entry['direction']} {width}{name};")
connections = ", ".join(f".{name}({name})" for name in ports)
lines.append(f"  {cell.group(1)} u_view ({connections});")
lines.append("endmodule")
open(target, "w").write("\n".join(lines) + "\n")
print(f"liberty_wrapper: {top} holds {cell.group(1)} with {len(ports)} ports")
