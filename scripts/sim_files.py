import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="argument file to write")
parser.add_argument("--bench", required=True)
parser.add_argument("--netlist", help="simulate this netlist instead of the RTL")
parser.add_argument("--rtl-dir", default="rtl", help="folder that stands in for rtl/ in design.json")
parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                    help="take COPY in place of the design file FILE of design.json")
parser.add_argument("--stitch", help="placement log whose stitch lines give the chain lengths")
parser.add_argument("--plusarg", action="append", default=[])
args = parser.parse_args()
folder = os.path.dirname(os.path.abspath(args.out))
kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
design = json.load(open("design.json"))

# CELL AND SRAM MODELS
# The flops of the functional models change one time unit after their clock edge, so a flop never takes the new
# value of a neighbour whose clock arrives a few zero-delay gates earlier. The SRAM models are run-time copies
# that print nothing on every access.
lines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY=#1", "--timescale 1ns/1ps",
         "-v " + os.path.join(kit, "sky130_fd_sc_hd", "verilog", "primitives.v"),
         "-v " + os.path.join(kit, "sky130_fd_sc_hd", "verilog", "sky130_fd_sc_hd.v")]
for macro in design["macros"]:
    source = os.path.join(kit, "sky130_sram_macros", "verilog", macro + ".v")
    text, count = re.subn(r"parameter VERBOSE = 1", "parameter VERBOSE = 0", open(source).read())
    if count != 1:
        sys.exit(f"sim_files: {source} has no VERBOSE parameter to clear")
    copy = os.path.join(folder, macro + ".v")
    open(copy, "w").write(text)
    lines.append("-v " + copy)

# DESIGN
replacements = {}
for item in args.replace:
    name, _, copy = item.partition("=")
    if not copy or not os.path.exists(copy):
        sys.exit(f"sim_files: --replace {item} names no file to take")
    replacements[name] = copy
if args.netlist:
    if not os.path.exists(args.netlist):
        sys.exit(f"sim_files: {args.netlist} is missing")
    lines.append(args.netlist)
else:
    for name in design["files"]:
        if name in replacements:
            lines.append(replacements.pop(name))
        elif name.startswith("rtl/"):
            lines.append(os.path.join(args.rtl_dir, os.path.relpath(name, "rtl")))
        else:
            lines.append(name)
if replacements:
    sys.exit(f"sim_files: {', '.join(replacements)} replaced but not simulated")
lines.append(args.bench)

# CHAIN LENGTHS
if args.stitch:
    log = open(args.stitch).read()
    lengths = {int(chain): int(length) for chain, length in re.findall(r"^stitch: chain (\d+) has (\d+) flops$", log, re.M)}
    total = re.search(r"^stitch: (\d+) flops in (\d+) chains", log, re.M)
    if not total or len(lengths) != int(total.group(2)) or sum(lengths.values()) != int(total.group(1)):
        sys.exit(f"sim_files: the stitch lines of {args.stitch} are incomplete")
    lines += [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]

lines += args.plusarg
open(args.out, "w").write("\n".join(lines) + "\n")
