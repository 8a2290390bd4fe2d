#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# insertion_compare.py : mean clock insertion against a released layout
# ---------------------------------------------------------------------------
"""Compare the mean insertion delay over all sinks of one clock, at every
corner of the reference table, with the insertion reports of a layout. A
mean that moves by more than --limit ps, a corner or row missing from the
reports, or a line that cannot be read fails.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from insertion_table import ReportError, read_report, read_table  # noqa: E402

ALL_SINKS = "all sinks"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--limit", type=float, required=True, help="largest move of the mean, in ps")
    options = parser.parse_args()

    try:
        header, reference = read_table(options.reference)
        current = [row for path in options.reports for row in read_report(path)]
    except ReportError as error:
        print(f"insertion_compare: FAIL {error}")
        sys.exit(1)

    wanted = {row[0]: float(row[5]) for row in reference if row[1] == options.clock and row[2] == ALL_SINKS}
    if not wanted:
        print(f"insertion_compare: FAIL the reference has no '{ALL_SINKS}' row for {options.clock}")
        sys.exit(1)
    found = {}
    for row in current:
        if row[1] == options.clock and row[2] == ALL_SINKS:
            if row[0] in found:
                print(f"insertion_compare: FAIL two '{ALL_SINKS}' rows for {options.clock} at {row[0]}")
                sys.exit(1)
            found[row[0]] = (float(row[5]), int(row[3]))

    print(f"insertion_compare: mean {options.clock} insertion over all sinks against {header[0] if header else options.reference}")
    print(f"{'corner':8s} {'reference':>10s} {'now':>10s} {'change':>10s} {'limit':>8s} {'sinks':>8s}  result")
    faults = []
    for corner in sorted(wanted):
        if corner not in found:
            faults.append(f"no '{ALL_SINKS}' row for {options.clock} at corner {corner} in the reports")
            print(f"{corner:8s} {wanted[corner]:10.1f} {'-':>10s} {'-':>10s} {options.limit:8.1f} {'-':>8s}  missing")
            continue
        mean, sinks = found[corner]
        change = mean - wanted[corner]
        # Reports carry one decimal, so compare in tenths of a ps.
        over = round(abs(change) * 10) > round(options.limit * 10)
        print(f"{corner:8s} {wanted[corner]:10.1f} {mean:10.1f} {change:+10.1f} {options.limit:8.1f} {sinks:8d}  "
              f"{'over' if over else 'met'}")
        if over:
            faults.append(f"{options.clock} mean at {corner} moved by {change:+.1f} ps, over {options.limit:g} ps")
    for fault in faults:
        print(f"insertion_compare: {fault}")
    if faults:
        print(f"insertion_compare: {len(faults)} faults")
        print("insertion_compare: FAIL")
        sys.exit(1)
    print(f"insertion_compare: PASS, the mean {options.clock} insertion is within {options.limit:g} ps at every corner")


if __name__ == "__main__":
    main()
