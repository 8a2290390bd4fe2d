#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eqcheck_summary.py : register counts of an eqcheck run
# ---------------------------------------------------------------------------
"""Print what an eqcheck run compared, with the spare flip-flops counted.

An unused spare flip-flop has its clock input on its row's tie net and is
read by nothing, so it holds state that forms no compare point: the netlist
then has that many more stores than it would without them. A spare
flip-flop that the patch table of a metal-only change (--patch) uses is a
register of the design, with a compare point like any other. The run fails
unless its report reads EQUIVALENT, and when the spare flip-flops that the
netlist clocks are not those that the table uses.
"""

import argparse
import csv
import json
import re
import sys

SPARE_FLOP = re.compile(r"^\s*SDFH\w+\s+\\?(spare_c\d+_flop_\d+)\s*\((.*?)\)\s*;", re.MULTILINE | re.DOTALL)
CLOCK_PIN = re.compile(r"\.CLK\s*\(\s*\\?(\S+?)\s*\)")
TIE_NET = re.compile(r"^spare_c\d+_tielo_\d+$")


def patch_flops(path):
    """Spare flip-flops whose clock pin the patch table moves."""
    try:
        with open(path) as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"eqcheck_summary: cannot read the patch table: {error}")
    if not rows or rows[0] != ["instance", "cell", "pin", "net", "part"]:
        sys.exit(f"eqcheck_summary: {path} is not a patch table")
    if any(len(row) != 5 for row in rows[1:]):
        sys.exit(f"eqcheck_summary: {path} has a line that is not understood")
    return {row[0].lstrip("\\").strip() for row in rows[1:] if row[2] == "CLK" and row[0].startswith("spare_")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--patch", help="patch table of a metal-only change")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        golden, netlist = report["counted"]["stores"]
        compared = report["comparison"]["compare_points_compared"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"eqcheck_summary: {args.report} unreadable: {error}")
    wanted = patch_flops(args.patch) if args.patch else set()

    with open(args.netlist) as handle:
        flops = SPARE_FLOP.findall(handle.read())
    used, unused, faults = [], [], []
    for name, connections in flops:
        clock = CLOCK_PIN.search(connections)
        if clock and TIE_NET.match(clock.group(1)):
            unused.append(name)
            if name in wanted:
                faults.append(f"{name} is used by the patch, but its clock input is tied")
        else:
            used.append(name)
            if name not in wanted:
                faults.append(f"{name} is clocked from {clock.group(1) if clock else 'no net'}, "
                              f"but {'the patch does not use it' if args.patch else 'no patch table is given'}")
    for name in sorted(wanted - set(used) - set(unused)):
        faults.append(f"{name} is used by the patch, but the netlist lacks it")

    print(f"equivalence: {verdict}, {compared} compare points; stores: RTL {golden}, netlist {netlist}, "
          f"of them {len(used)} used spare flip-flops, registers with a compare point, "
          f"and {len(unused)} unused spare flip-flops that nothing reads, so no compare point")
    for fault in faults:
        print(f"equivalence: {fault}")
    if verdict != "EQUIVALENT" or faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
