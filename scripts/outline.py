#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# outline.py : sizes the L-shaped outline from the netlist
# ---------------------------------------------------------------------------
"""Derive the bounding box of the L from the synthesized netlist.

The L is the box without its northeast quarter. Its core holds the standard
cells, the area that scan adds when every DFFHQN becomes an SDFH, and the
macros, at the target utilization.
"""

import argparse
import math
import re
import sys

ROW_STEP = 1.08          # four rows and twenty sites, so the notch corner is on a row edge
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def read_sizes(lef_files):
    sizes, classes = {}, {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and words[1:] == [macro]:
                    macro = None
    return sizes, classes


def read_instances(netlist, known):
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    counts = {}
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) in known:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def core_area(side, margin):
    inner = side - 2 * margin
    notch = side - margin - side / 2
    return inner * inner - notch * notch


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--side", type=float, help="fixed box side, um, a whole number of row steps")
    parser.add_argument("--max-utilization", type=float, default=0.70,
                        help="highest utilization of the core that a fixed side may give")
    parser.add_argument("--margin", type=float, default=1.08)
    parser.add_argument("--halo", type=float, default=2.0, help="macro halo, um")
    parser.add_argument("--tcl", required=True, help="file that receives 'set box_side'")
    args = parser.parse_args()

    sizes, classes = read_sizes(args.lef)
    counts = read_instances(args.netlist, sizes)
    if not counts:
        sys.exit(f"outline: no known cell in {args.netlist}")

    cell_area = macro_area = scan_area = 0.0
    flops = macros = 0
    for master, count in counts.items():
        area = sizes[master][0] * sizes[master][1]
        if classes.get(master) == "BLOCK":
            macro_area += area * count
            macros += count
            continue
        cell_area += area * count
        twin = SCAN_TWIN.get(master.split("_ASAP7")[0])
        if twin:
            width, height = sizes[master.replace(master.split("_ASAP7")[0], twin)]
            flops += count
            scan_area += (width * height - area) * count

    needed = (cell_area + scan_area + macro_area) / args.utilization
    side = ROW_STEP * math.ceil(math.sqrt(needed / 0.75) / ROW_STEP)
    while core_area(side, args.margin) < needed:
        side += ROW_STEP

    # The tallest macro stands upright in one quadrant beside the notch.
    tallest = max(sizes[master][1] for master in counts if classes.get(master) == "BLOCK")
    floor = ROW_STEP * math.ceil(2 * (tallest + args.margin + args.halo) / ROW_STEP)
    side = max(side, floor)
    if args.side:
        steps = args.side / ROW_STEP
        if abs(steps - round(steps)) > 1e-6:
            sys.exit(f"outline: a side of {args.side:.2f} um is not a whole number of {ROW_STEP} um steps")
        if args.side < floor - 1e-6:
            sys.exit(f"outline: a side of {args.side:.2f} um is under the {floor:.2f} um that the tallest macro needs")
        side = args.side
    utilization = (cell_area + scan_area + macro_area) / core_area(side, args.margin)
    if utilization > args.max_utilization:
        sys.exit(f"outline: a side of {side:.2f} um fills {100 * utilization:.1f}% of the core, "
                 f"over {100 * args.max_utilization:.0f}%")

    rows = [
        ("standard cells", f"{sum(c for m, c in counts.items() if classes.get(m) != 'BLOCK')}", f"{cell_area:.0f} um2"),
        ("flip-flops", f"{flops}", f"{scan_area:.0f} um2 of scan ({100 * scan_area / cell_area:.1f}%)"),
        ("macros", f"{macros}", f"{macro_area:.0f} um2"),
        ("core of the L", f"{100 * utilization:.1f}%", f"{core_area(side, args.margin):.0f} um2"),
        ("tallest macro", "", f"{tallest:.2f} um, so the box is at least {floor:.2f} um"),
        ("box side", "", f"{side:.2f} um"),
    ]
    for name, count, figure in rows:
        print(f"outline: {name:<16} {count:>8}  {figure}")

    with open(args.tcl, "w") as handle:
        handle.write(f"set box_side {side:.2f}\n")


if __name__ == "__main__":
    main()
