import re
import sys

source, target, wrapper = sys.argv[1:4]
text = open(source).read()

# BYPASS MUXES OF THE WRAPPER
# Each read-data bit leaves the bypass through an a22o (dout & ~scan_mode | scan_mode & bypass) or a mux2, the
# only cells of either kind in a wrapper. Tying their select inputs to the macro side stands for a bypass select held
# low in that wrapper.
prefix = "\\" + wrapper + "/"
ties = {"a22o": {"A2": "1'b1", "B1": "1'b0"}, "mux2": {"S": "1'b0"}}
edits = []
for cell in re.finditer(r"^ (\S+) (\S+)\s+\(([^;]*)\);", text, re.M):
    if not cell.group(2).startswith(prefix):
        continue
    kind = next((name for name in ties if f"__{name}_" in cell.group(1)), None)
    if kind is None:
        continue
    tied = cell.group(0)
    for pin, value in ties[kind].items():
        tied = re.sub(r"\." + pin + r"\(\s*[^()]*?\s*\)", f".{pin}({value})", tied)
    edits.append((cell.start(), cell.end(), tied))
if len(edits) < 32:
    sys.exit(f"observability_bypass_tied: {len(edits)} bypass muxes found in {wrapper}, fewer than 32")

pieces = []
position = 0
for start, end, tied in edits:
    pieces += [text[position:start], tied]
    position = end
pieces.append(text[position:])
open(target, "w").write("".join(pieces))
print(f"observability_bypass_tied: the selects of {len(edits)} bypass muxes of {wrapper} tied to the macro side")
