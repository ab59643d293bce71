import re
import sys

source, target, pin, scale = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()
start = re.search(rf'^\s*pin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{', text, re.M)
if not start:
    sys.exit(f"liberty_scale_arc: {source} has no pin {pin}")


def group_end(position):
    depth = 0
    for index in range(position, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"liberty_scale_arc: the group at {position} never closes")


# The late clock-to-output arc is the rising_edge group without an sdf_cond.
body_end = group_end(start.end() - 1)
for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", text[start.end():body_end]):
    begin = start.end() + timing.start()
    end = group_end(start.end() + timing.end() - 1)
    group = text[begin:end]
    if "rising_edge" not in group or "sdf_cond" in group:
        continue
    table = re.search(r"cell_rise\s*\([^)]*\)\s*\{\s*values\s*\((.*?)\)\s*;", group, re.S)
    if not table:
        continue
    scaled = re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) * scale:.5f}",
                    table.group(1))
    group = group[:table.start(1)] + scaled + group[table.end(1):]
    open(target, "w").write(text[:begin] + group + text[end:])
    print(f"liberty_scale_arc: the late cell_rise of {pin} scaled by {scale}")
    sys.exit(0)
sys.exit(f"liberty_scale_arc: {pin} has no late rising_edge arc")
