import re
import sys

source, target, pin = sys.argv[1], sys.argv[2], sys.argv[3]
dx, dy = float(sys.argv[4]), float(sys.argv[5])
text = open(source).read()
found = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
if not found:
    sys.exit(f"lef_move_pin: {source} has no pin {pin}")


def move(rect):
    x1, y1, x2, y2 = (float(value) for value in rect.group(2).split())
    return f"{rect.group(1)}{x1 + dx:.3f} {y1 + dy:.3f} {x2 + dx:.3f} {y2 + dy:.3f} ;"


block, count = re.subn(r"(RECT\s+)([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", move, found.group(0))
if count == 0:
    sys.exit(f"lef_move_pin: pin {pin} has no RECT")
open(target, "w").write(text[:found.start()] + block + text[found.end():])
print(f"lef_move_pin: {count} shapes of {pin} moved by ({dx}, {dy}) um")
