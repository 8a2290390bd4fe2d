#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# views_timing.py : slack from the views beside the sign-off's
# ---------------------------------------------------------------------------
"""Tabulate the worst setup and hold slack that the views gave, per mode and
corner, beside the slack of the sign-off run of the same layout.

Each table row comes from one timing session's TSV file. A missing file,
row or sign-off figure, or a sign-off run of another layout, fails. Only at
the optional corners may the sign-off figure be missing: the row is then
printed without one, and the report says so.
"""

import argparse
import csv
import hashlib
import json
import math
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="TSV files of the timing sessions")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, which the sign-off run must have read")
    parser.add_argument("--def-key", default="build/flow/final/pimc.def", help="the DEF's name among the run's inputs")
    parser.add_argument("--optional-corners", default="", help="comma-separated corners (e.g. tt) that the sign-off "
                        "report may lack; their rows are then printed without a sign-off figure")
    args = parser.parse_args()

    try:
        with open(args.signoff) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"views_timing: no sign-off report: {error}")
    signed = report.get("inputs", {}).get(args.def_key)
    if signed is None:
        sys.exit(f"views_timing: {args.signoff} lists no input {args.def_key}")
    if signed != sha256(args.def_file):
        sys.exit(f"views_timing: {args.signoff} was run on another layout than {args.def_file}")
    figures = report.get("figures", {})
    optional = {corner.strip().upper() for corner in args.optional_corners.split(",") if corner.strip()}

    rows = []
    for path in args.tables:
        try:
            with open(path) as handle:
                found = list(csv.DictReader(handle, delimiter="\t"))
        except OSError as error:
            sys.exit(f"views_timing: no timing table: {error}")
        if {row.get("check") for row in found} != {"setup", "hold"} or len(found) != 2:
            sys.exit(f"views_timing: {path} does not hold one setup and one hold row")
        for row in found:
            if None in row or None in row.values():
                sys.exit(f"views_timing: {path} has a row of the wrong length")
            try:
                row["slack_ps"] = float(row["slack_ps"])
            except ValueError:
                row["slack_ps"] = math.nan
            if not math.isfinite(row["slack_ps"]):
                sys.exit(f"views_timing: {path} has no slack figure in its {row['check']} row")
        rows += found

    print(f"views_timing: views timed alone; sign-off run {args.signoff} "
          f"({report.get('verdict', 'no verdict')}) read the same DEF (sha256 {signed[:12]})")
    print()
    print(f"{'Mode':<6} {'Corner':<6} {'Check':<6} {'Views (ps)':>10} {'Sign-off (ps)':>13} {'Difference (ps)':>15}  Endpoint")
    unsigned = []
    for row in rows:
        corner = row["corner"].upper()
        key = f"{row['check']}_slack_{row['mode']}_{corner}_ns"
        views = row["slack_ps"]
        if key not in figures:
            if corner not in optional:
                sys.exit(f"views_timing: the sign-off report has no figure {key}")
            unsigned.append(key)
            print(f"{row['mode']:<6} {corner:<6} {row['check']:<6} {views:>10.1f} {'none':>13} {'-':>15}  {row['endpoint']}")
            continue
        signoff = figures[key] * 1000.0
        print(f"{row['mode']:<6} {corner:<6} {row['check']:<6} {views:>10.1f} {signoff:>13.1f} "
              f"{views - signoff:>+15.1f}  {row['endpoint']}")

    print()
    print(f"views_timing: {len(rows) - len(unsigned)} of {len(rows)} rows compared with the sign-off run")
    if unsigned:
        print(f"views_timing: NOT COMPARED, no sign-off figure to compare with: {', '.join(unsigned)}")


if __name__ == "__main__":
    main()
