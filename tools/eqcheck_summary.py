#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eqcheck_summary.py : register counts of an eqcheck run
# ---------------------------------------------------------------------------
"""Print what an eqcheck run compared, with the spare flip-flops counted.

Spare flip-flops are read by nothing, so they hold state that forms no
compare point: the netlist then has that many more stores than it would
without them. The run fails unless its report reads EQUIVALENT.
"""

import argparse
import json
import re
import sys

SPARE_FLOP = re.compile(r"^\s*SDFH\w+\s+\\?spare_c\d+_flop_\d+\s*\(", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        golden, netlist = report["counted"]["stores"]
        compared = report["comparison"]["compare_points_compared"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"eqcheck_summary: {args.report} unreadable: {error}")
    with open(args.netlist) as handle:
        spares = len(SPARE_FLOP.findall(handle.read()))

    print(f"equivalence: {verdict}, {compared} compare points; stores: RTL {golden}, netlist {netlist}, "
          f"of them {spares} spare flip-flops that nothing reads, so no compare point")
    if verdict != "EQUIVALENT":
        sys.exit(1)


if __name__ == "__main__":
    main()
