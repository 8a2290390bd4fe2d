#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_report.py : clock skew and insertion delay by mode and corner
# ---------------------------------------------------------------------------
"""Summarize the clock arrivals at every sink, per mode, corner and clock.

Reads the tables that flow/clock_report.tcl writes, one per mode and corner.
Insertion delay is the late rising arrival at a sink; skew is the spread of
those arrivals over the sinks of one clock. The script fails when a table
is missing or empty, when a mode and corner has no table, when a sink has no
clock or no arrival, when the skew of a clock is over --max-skew, or when
the slew at a sink is over --max-slew. Spare
flip-flops (spare_*) have their clock input tied, so they must have no
clock; they are counted apart, and one with a clock fails.

With --patch, the spare flip-flops that a metal-only change's patch table
uses are ordinary sinks. Every clock pin that the table lists must be on
the table's leaf net and clocked as the other sinks of that net are.
"""

import argparse
import csv
import sys
from collections import defaultdict

from patch_table import SPARE_PREFIX, PatchError, read_patch


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="clocks_MODE_CORNER.tsv files")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="ss,ff")
    parser.add_argument("--max-skew", type=float, required=True, help="ps, per clock")
    parser.add_argument("--max-slew", type=float, required=True, help="ps, at every sink")
    parser.add_argument("--patch", help="patch table of a metal-only change")
    args = parser.parse_args()

    leaves = {}
    if args.patch:
        try:
            leaves = {name: net for (name, pin), (_, net) in read_patch(args.patch).items() if pin == "CLK"}
        except PatchError as error:
            sys.exit(f"clock_report: {error}")

    faults = []
    groups = defaultdict(list)
    spares = defaultdict(int)
    used = defaultdict(int)
    seen = set()
    leaf_clocks = defaultdict(set)
    moved = []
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
        if leaves and "net" not in rows[0]:
            faults.append(f"{path} has no net column, so the patch's clock pins cannot be checked")
        for row in rows:
            seen.add((row["mode"], row["corner"]))
            name = row["pin"].rpartition("/")[0].replace("\\", "")
            if name in leaves:
                moved.append(row)
            elif row.get("net") and row["clock"]:
                leaf_clocks[row["mode"], row["corner"], row["net"]].add(row["clock"])
            if row["pin"].startswith(SPARE_PREFIX) and name in leaves:
                used[row["mode"], row["corner"]] += 1
            elif row["pin"].startswith(SPARE_PREFIX):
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

    # Clock pins that the patch moves
    found = defaultdict(set)
    for row in moved:
        name = row["pin"].rpartition("/")[0].replace("\\", "")
        found[row["mode"], row["corner"]].add(name)
        if "net" not in row:
            continue
        where = f"{row['mode']} {row['corner']}: {row['pin']}"
        others = leaf_clocks.get((row["mode"], row["corner"], row["net"]), set())
        if row["net"] != leaves[name]:
            faults.append(f"{where} is on {row['net'] or 'no net'}, not {leaves[name]} as the patch gives")
        elif not others:
            faults.append(f"{where}: no other sink of {row['net']} has a clock to compare with")
        elif row["clock"] and {row["clock"]} != others:
            faults.append(f"{where} is clocked by {row['clock']}, the other sinks of {row['net']} "
                          f"by {','.join(sorted(others))}")
    for mode, corner in sorted(seen):
        for name in sorted(set(leaves) - found[mode, corner]):
            faults.append(f"{mode} {corner}: {name}/CLK is in the patch but is no sink of the clock table")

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
        for sink in sinks:
            if sink[2] > args.max_slew:
                faults.append(f"{mode} {corner} {clock}: slew {sink[2]:.1f} ps at {sink[3]}, "
                              f"over {args.max_slew:.1f} ps")

    for (mode, corner), count in sorted(spares.items()):
        print(f"{mode:<6} {corner:<6} spare flip-flops with the clock input tied, not counted above: {count}")
    for (mode, corner), count in sorted(used.items()):
        print(f"{mode:<6} {corner:<6} spare flip-flops that the patch uses, counted above: {count}")

    for fault in faults[:40]:
        print(f"clock_report: {fault}")
    if faults:
        sys.exit(f"clock_report: {len(faults)} faults")
    print(f"clock_report: every clock within {args.max_skew:.1f} ps of skew and "
          f"{args.max_slew:.1f} ps of slew at its sinks")


if __name__ == "__main__":
    main()
