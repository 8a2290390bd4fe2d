#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_relocate.py : moves a patched copy's paths under its own folder
# ---------------------------------------------------------------------------
# The sign-off reads design.json and runs the bench from the project's root,
# so every path of the copy must name the copy, or the run would take the
# release 1.2 files. The bench opens its programs by a path of its own.
import argparse
import json
import os
import sys

BENCH_SOURCE = "tb/pimc_tb.sv"
CASES_PATH   = '"tests/cases/"'

parser = argparse.ArgumentParser()
parser.add_argument("--root", required=True)
args = parser.parse_args()
root = args.root.rstrip("/")


def moved(path):
    if not os.path.exists(os.path.join(root, path)):
        sys.exit(f"eco_relocate: {path} is not in the copy {root}")
    return f"{root}/{path}"


# Design description
design_path = os.path.join(root, "design.json")
design = json.load(open(design_path))
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench[key]]
design["model"] = moved(design["model"])
json.dump(design, open(design_path, "w"), indent=2)

# Bench programs
bench_path = os.path.join(root, BENCH_SOURCE)
text = open(bench_path).read()
count = text.count(CASES_PATH)
if count == 0:
    sys.exit(f"eco_relocate: no {CASES_PATH} in {bench_path}")
open(bench_path, "w").write(text.replace(CASES_PATH, f'"{root}/tests/cases/"'))
print(f"eco_relocate: {len(design['files'])} design files, {len(bench['files'])} bench files, "
      f"{count} case paths moved under {root}")
