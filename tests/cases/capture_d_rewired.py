import re
import sys

source, target, victim, donor = sys.argv[1:5]
text = open(source).read()


def statement(name):
    found = [cell for cell in re.finditer(r"^ (\S+) (\S+)\s+\(([^;]*)\);", text, re.M)
             if cell.group(2).lstrip("\\") == name]
    if len(found) != 1:
        sys.exit(f"capture_d_rewired: {len(found)} cells named {name}")
    return found[0]


# The victim flop loads the donor flop's output in place of its own logic.
donor_q = re.search(r"\.Q\(([^()]*)\)", statement(donor).group(3))
if not donor_q:
    sys.exit(f"capture_d_rewired: {donor} has no Q connection")
cell = statement(victim)
rewired, count = re.subn(r"\.D\([^()]*\)", lambda _: f".D({donor_q.group(1)})", cell.group(0))
if count != 1 or rewired == cell.group(0):
    sys.exit(f"capture_d_rewired: {victim} has no D connection to change")
open(target, "w").write(text[:cell.start()] + rewired + text[cell.end():])
print(f"capture_d_rewired: {victim} loads {donor_q.group(1).strip()} from {donor}")
