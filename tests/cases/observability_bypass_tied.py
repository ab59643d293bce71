import re
import sys

source, target, wrapper = sys.argv[1:4]
text = open(source).read()

# BYPASS CELLS OF THE WRAPPER
prefix = "\\" + wrapper + "/bypass_"
statements = [cell for cell in re.finditer(r"^ (\S+) (\S+)\s+\(([^;]*)\);", text, re.M)
              if cell.group(2).startswith(prefix)]
if not statements:
    sys.exit(f"observability_bypass_tied: no cell named {wrapper}/bypass_*")

pins = []
for cell in statements:
    for pin in re.finditer(r"\.(\w+)\(\s*([^()]*?)\s*\)", cell.group(3)):
        pins.append((cell, pin.group(1), pin.group(2)))
outputs = {name for _, pin, name in pins if pin in ("X", "Y")}
fanout = {}
for cell, pin, name in pins:
    if pin not in ("X", "Y"):
        fanout.setdefault(name, []).append(cell)


def reached(name, seen):
    for cell in fanout.get(name, []):
        if cell.start() in seen:
            continue
        seen.add(cell.start())
        for driven in re.findall(r"\.[XY]\(\s*([^()]*?)\s*\)", cell.group(3)):
            reached(driven, seen)
    return seen


# SELECT NET
# The select is the outside net that fans out, through the select buffers, to every read-data mux of the wrapper.
candidates = {name: len(reached(name, set())) for name in fanout if name not in outputs}
select = max(candidates, key=candidates.get)
if candidates[select] < 32:
    sys.exit(f"observability_bypass_tied: no net of {wrapper} reaches 32 bypass cells")

edits = []
for cell in statements:
    text_before = cell.group(0)
    tied = re.sub(r"\.(\w+)\(\s*" + re.escape(select) + r"\s*\)", r".\1(1'b0)", text_before)
    if tied != text_before:
        edits.append((cell.start(), cell.end(), tied, cell.group(2)))

pieces = []
position = 0
for start, end, tied, _ in sorted(edits):
    pieces += [text[position:start], tied]
    position = end
pieces.append(text[position:])
open(target, "w").write("".join(pieces))
names = ", ".join(name.lstrip("\\") for *_, name in edits)
print(f"observability_bypass_tied: {select} tied low at {names}, reaching {candidates[select]} bypass cells")
