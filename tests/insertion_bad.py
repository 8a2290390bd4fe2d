#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# insertion_bad.py : insertion reports written back from a release's table
# ---------------------------------------------------------------------------
"""Write insertion reports, one a corner, from a table of insertion_table.py,
in the layout of make insertion-report, with the mean over all clk sinks
moved as each case asks.

  same       as the table
  edge       SS mean 10.0 ps later, at the limit
  ss_late    SS mean 11.0 ps later
  ff_early   FF mean 11.0 ps earlier
  missing    the FF report without its all-sinks row for clk
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from insertion_table import read_table  # noqa: E402

CASES = {
    "same":     {},
    "edge":     {"ss": 10.0},
    "ss_late":  {"ss": 11.0},
    "ff_early": {"ff": -11.0},
    "missing":  {"ff": None},
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--out", required=True, help="one folder a case is made below this one")
    options = parser.parse_args()

    _, rows = read_table(options.table)
    corners = sorted({row[0] for row in rows})
    for case, moves in CASES.items():
        folder = os.path.join(options.out, case)
        os.makedirs(folder, exist_ok=True)
        for corner in corners:
            lines = ["insertion: clock arrival at the sinks in ps, rising edge, midway between early and late",
                     f"insertion: written back from {options.table} for the case {case}, corner {corner}",
                     f"{'corner':<6s} {'clock':<8s} {'sinks':<20s} {'count':>6s} {'min':>8s} {'mean':>8s} {'max':>8s}"]
            for row in rows:
                if row[0] != corner:
                    continue
                mean = float(row[5])
                if row[1] == options.clock and row[2] == "all sinks" and corner in moves:
                    if moves[corner] is None:
                        continue
                    mean += moves[corner]
                lines.append(f"{row[0]:<6s} {row[1]:<8s} {row[2]:<20s} {int(row[3]):6d} {float(row[4]):8.1f} "
                             f"{mean:8.1f} {float(row[6]):8.1f}")
            with open(os.path.join(folder, f"insertion_{corner}.rpt"), "w") as out:
                out.write("\n".join(lines) + "\n")
        print(f"insertion_bad: {case} to {folder}")


if __name__ == "__main__":
    main()
