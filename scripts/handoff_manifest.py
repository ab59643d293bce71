import argparse
import csv
import hashlib
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("files", nargs="+")
args = parser.parse_args()
if not args.run.strip():
    sys.exit("handoff_manifest: no run named")

# COMMIT
def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


commit = git("rev-parse", "--short", "HEAD").strip()
changes = git("status", "--porcelain")
if changes.strip():
    commit += f" with {len(changes.splitlines())} uncommitted changes"

# FILES
rows = []
problems = []
for name in args.files:
    path = os.path.join(args.out, name)
    if not os.path.isfile(path):
        problems.append(f"{name} is missing")
        continue
    size = os.path.getsize(path)
    if size == 0:
        problems.append(f"{name} is empty")
        continue
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    rows.append([name, size, digest.hexdigest(), args.run, commit])
if problems:
    for problem in problems:
        print(f"FAIL {problem}")
    sys.exit(f"handoff_manifest: {len(problems)} of {len(args.files)} files missing or empty")

with open(os.path.join(args.out, "manifest.csv"), "w", newline="") as stream:
    writer = csv.writer(stream)
    writer.writerow(["file", "bytes", "sha256", "run", "commit"])
    writer.writerows(rows)
for name, size, digest, run, _ in rows:
    print(f"{name:28} {size:>11} {digest[:16]}")
print(f"manifest: {len(rows)} files of {args.run} at {commit}")
