#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_report.py : clock skew and insertion delay by mode and corner
# ---------------------------------------------------------------------------
"""Summarize the clock arrivals at every sink, per mode, corner and clock.

Reads the tables that flow/clock_report.tcl writes, one per mode and corner.
Insertion delay is the late rising arrival at a sink; skew is the spread of
those arrivals over the sinks of one clock. The script fails when a table
is missing or empty, when a mode and corner has no table, when a sink has no
clock or no arrival, or when the skew of a clock is over --max-skew. Spare
flip-flops (spare_*) have their clock input tied, so they must have no
clock; they are counted apart, and one with a clock fails.
"""

import argparse
import csv
import sys
from collections import defaultdict

SPARE_PREFIX = "spare_"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="clocks_MODE_CORNER.tsv files")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="ss,ff")
    parser.add_argument("--max-skew", type=float, required=True, help="ps, per clock")
    args = parser.parse_args()

    faults = []
    groups = defaultdict(list)
    spares = defaultdict(int)
    seen = set()
    for path in args.tables:
        try:
            with open(path) as handle:
                rows = list(csv.DictReader(handle, delimiter="\t"))
        except OSError as error:
            faults.append(f"cannot read {path}: {error}")
            continue
        if not rows:
            faults.append(f"{path} holds no sink")
            continue
        for row in rows:
            seen.add((row["mode"], row["corner"]))
            if row["pin"].startswith(SPARE_PREFIX):
                if row["clock"]:
                    faults.append(f"{row['mode']} {row['corner']}: spare {row['pin']} is clocked by {row['clock']}")
                spares[row["mode"], row["corner"]] += 1
                continue
            try:
                early, late, slew = (float(row[key]) for key in ("early_ps", "late_ps", "slew_ps"))
            except (TypeError, ValueError):
                faults.append(f"{row['mode']} {row['corner']}: {row['pin']} has no clock arrival")
                continue
            if not row["clock"]:
                faults.append(f"{row['mode']} {row['corner']}: {row['pin']} has no clock")
                continue
            groups[row["mode"], row["corner"], row["clock"]].append((late, early, slew, row["pin"]))

    for mode in args.modes.split(","):
        for corner in args.corners.split(","):
            if (mode, corner) not in seen:
                faults.append(f"no table for mode {mode} at corner {corner}")

    header = f"{'mode':<6} {'corner':<6} {'clock':<8} {'sinks':>6} {'early min':>10} {'late min':>9} " \
             f"{'late mean':>10} {'late max':>9} {'skew':>7} {'slew max':>9}"
    print("clock_report: insertion delay and skew in ps, rising edge")
    print(header)
    for (mode, corner, clock), sinks in sorted(groups.items()):
        sinks.sort()
        lates = [sink[0] for sink in sinks]
        skew = lates[-1] - lates[0]
        print(f"{mode:<6} {corner:<6} {clock:<8} {len(sinks):>6} {min(s[1] for s in sinks):>10.1f} "
              f"{lates[0]:>9.1f} {sum(lates) / len(lates):>10.1f} {lates[-1]:>9.1f} {skew:>7.1f} "
              f"{max(s[2] for s in sinks):>9.1f}")
        if skew > args.max_skew:
            faults.append(f"{mode} {corner} {clock}: skew {skew:.1f} ps over {args.max_skew:.1f} ps, "
                          f"from {sinks[0][3]} to {sinks[-1][3]}")

    for (mode, corner), count in sorted(spares.items()):
        print(f"{mode:<6} {corner:<6} spare flip-flops with the clock input tied, not counted above: {count}")

    for fault in faults[:40]:
        print(f"clock_report: {fault}")
    if faults:
        sys.exit(f"clock_report: {len(faults)} faults")
    print(f"clock_report: every clock within {args.max_skew:.1f} ps of skew")


if __name__ == "__main__":
    main()
