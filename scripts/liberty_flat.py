import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--corner", nargs=3, action="append", required=True,
                    metavar=("NAME", "MODEL_CSV", "FLAT_CSV"))
parser.add_argument("--floor", type=float, default=0.020, help="least tolerance, ns")
parser.add_argument("--share", type=float, default=0.05, help="tolerance as a share of the flat figure")
parser.add_argument("--show", type=int, default=10, help="failures printed")
args = parser.parse_args()

COLUMNS = ["corner", "session", "group", "port", "figure", "edge", "slew", "value", "status", "far_pin"]
WANTED = {"setup", "hold"}, {"late", "early"}


def read(path, corner, session):
    try:
        rows = list(csv.reader(open(path)))
    except OSError as error:
        sys.exit(f"LIBERTY FAIL: cannot read {path}: {error}")
    if not rows or rows[0] != COLUMNS:
        sys.exit(f"LIBERTY FAIL: {path} has no port figures")
    figures = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(COLUMNS):
            sys.exit(f"LIBERTY FAIL: {path} line {number} cannot be read")
        entry = dict(zip(COLUMNS, row))
        if entry["corner"] != corner or entry["session"] != session:
            sys.exit(f"LIBERTY FAIL: {path} line {number} is of {entry['session']} at {entry['corner']}")
        figures[(entry["group"], entry["port"], entry["figure"], entry["edge"], entry["slew"])] = entry
    if not figures:
        sys.exit(f"LIBERTY FAIL: {path} has no port figures")
    return figures


failures = []
for corner, model_path, flat_path in args.corner:
    model = read(model_path, corner, "model")
    flat = read(flat_path, corner, "flat")
    if set(model) != set(flat):
        missing = sorted(set(model) ^ set(flat))
        sys.exit(f"LIBERTY FAIL: {corner}: the two sessions measured different figures, such as {missing[:3]}")

    # COMPARISON
    worst = {}
    counts = {}
    compared = 0
    for key in sorted(flat):
        group, port, kind, edge, slew = key
        here, there = model[key], flat[key]
        where = f"{corner} {port} {kind} {edge} at {slew} ns slew"
        if here["status"] != "ok" or there["status"] != "ok":
            if here["status"] != there["status"]:
                failures.append((float("inf"),
                                 f"{where}: the model gives {here['status']} and flat timing {there['status']}"))
            continue
        value, truth = float(here["value"]), float(there["value"])
        difference = value - truth
        tolerance = max(args.floor, args.share * abs(truth))
        compared += 1
        counts[(group, kind)] = counts.get((group, kind), 0) + 1
        if (group, kind) not in worst or abs(difference) > abs(worst[(group, kind)][0]):
            worst[(group, kind)] = (difference, tolerance, port, edge, slew, value, truth)
        if abs(difference) > tolerance:
            failures.append((abs(difference) / tolerance,
                             f"{where}: model {value:.3f} ns, flat {truth:.3f} ns ({there['far_pin']}), "
                             f"off by {difference * 1000:+.0f} ps against {tolerance * 1000:.0f} ps"))

    # SUMMARY
    print(f"{corner}: {compared} figures compared, model {model_path}, flat {flat_path}")
    print(f"  {'group':8} {'figure':7} {'count':>5} {'worst_ps':>9} {'limit_ps':>9}  where")
    groups = sorted({key[0] for key in flat})
    for group in groups:
        kinds = {key[2] for key in flat if key[0] == group}
        for kind in sorted(kinds):
            if (group, kind) not in worst:
                failures.append((float("inf"), f"{corner} {group} {kind}: no figure could be compared"))
                continue
            difference, tolerance, port, edge, slew, value, truth = worst[(group, kind)]
            print(f"  {group:8} {kind:7} {counts[(group, kind)]:5d} {difference * 1000:+9.0f} "
                  f"{tolerance * 1000:9.0f}  {port} {edge} at {slew} ns (model {value:.3f}, flat {truth:.3f} ns)")
        if not any(kinds >= wanted for wanted in WANTED):
            failures.append((float("inf"), f"{corner} {group}: figures {sorted(kinds)} lack a pair of checks or delays"))

# VERDICT
if failures:
    for _, failure in sorted(failures, key=lambda entry: -entry[0])[:args.show]:
        print(f"FAIL {failure}")
    print(f"LIBERTY FAIL: {len(failures)} figures beyond tolerance or missing")
    sys.exit(1)
print(f"LIBERTY PASS: every figure within {args.floor * 1000:.0f} ps or {args.share * 100:.0f}% of flat timing")
