#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# unit_cells.py : cells and area of each module of a kept build
# ---------------------------------------------------------------------------
"""Summarize the per-module statistics of a synthesis that kept every module.

Each module's own cells are counted; instances of other modules and macros
are left out, so the lines add up to the logic of the design.
"""

import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_cells.py STAT_REPORT")
    modules = []
    module = None
    with open(sys.argv[1]) as handle:
        for line in handle:
            header = re.match(r"^=== (\S+) ===", line)
            if header:
                module = {"name": header.group(1), "cells": 0, "area": 0.0, "flops": 0}
                modules.append(module)
                continue
            row = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
            if module and row and row.group(3).endswith(("_R", "_L", "_SL")):
                module["cells"] += int(row.group(1))
                module["area"] += float(row.group(2))
                if row.group(3).startswith(("DFF", "SDF")):
                    module["flops"] += int(row.group(1))
    if not modules:
        sys.exit(f"unit_cells: no module in {sys.argv[1]}")
    print(f"{'module':<28} {'cells':>8} {'flops':>7} {'area um2':>10}")
    for module in sorted(modules, key=lambda item: -item["cells"]):
        if module["cells"]:
            print(f"{module['name']:<28} {module['cells']:>8} {module['flops']:>7} {module['area']:>10.1f}")


if __name__ == "__main__":
    main()
