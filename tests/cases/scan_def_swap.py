import re
import sys

source, target, chain, first, second = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4]), int(sys.argv[5])
lines = open(source).read().splitlines(keepends=True)
start = lines.index(f"- chain{chain}\n")
ordered = lines.index("  + ORDERED\n", start) + 1
elements = [index for index in range(ordered, len(lines)) if re.match(r"    \S+ \( IN ", lines[index])][:max(first, second) + 1]
if len(elements) <= max(first, second) or elements[-1] - ordered != len(elements) - 1:
    sys.exit(f"scan_def_swap: chain {chain} has no elements {first} and {second}")
a, b = elements[first], elements[second]
lines[a], lines[b] = lines[b], lines[a]
open(target, "w").write("".join(lines))
print(f"scan_def_swap: elements {first} and {second} of chain {chain} swapped ({lines[b].split()[0]}, {lines[a].split()[0]})")
