#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# vt_mix.py : threshold voltage mix of a netlist or DEF
# ---------------------------------------------------------------------------
"""Count the ASAP7 cells of each threshold voltage in a Verilog netlist or a DEF.

Taps, fill and decap cells and the macros are left out of the count. With
--check the script fails when SLVT is over its share or RVT under its own,
or when a flip-flop, clock gate or clock tree buffer is not RVT.
"""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
SLVT_MAX = 28.0
RVT_MIN = 30.0
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|ASYNC)")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|cts)_", re.IGNORECASE)


def masters_of_def(path):
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                yield fields[1], fields[2]


def masters_of_verilog(path):
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match:
                yield match.group(2).lstrip("\\"), match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or layout (.def)")
    parser.add_argument("--stage", default="", help="label of the report")
    parser.add_argument("--check", action="store_true", help="fail outside the limits")
    args = parser.parse_args()

    reader = masters_of_def if args.design.endswith(".def") else masters_of_verilog
    counts = Counter()
    clocked = Counter()
    off_rvt = []
    physical = 0
    for name, master in reader(args.design):
        match = CELL.match(master)
        if not match:
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        flavour = FLAVOURS[match.group(1)]
        counts[flavour] += 1
        kind = "sequential" if SEQUENTIAL.match(master) else "clock tree" if CLOCK_TREE.match(name) else ""
        if kind:
            clocked[kind, flavour] += 1
            if flavour != "RVT":
                off_rvt.append(f"{name} ({master})")

    total = sum(counts.values())
    if not total:
        sys.exit(f"vt_mix: no standard cell in {args.design}")
    share = {flavour: 100.0 * counts[flavour] / total for flavour in ("RVT", "LVT", "SLVT", "SRAM")}

    label = f" {args.stage}" if args.stage else ""
    print(f"vt_mix{label}: {args.design}")
    print(f"  {'flavour':<8} {'cells':>8} {'share':>8}")
    for flavour in ("RVT", "LVT", "SLVT", "SRAM"):
        if counts[flavour] or flavour != "SRAM":
            print(f"  {flavour:<8} {counts[flavour]:>8} {share[flavour]:>7.1f}%")
    print(f"  {'total':<8} {total:>8}   ({physical} taps and fill not counted)")
    for kind in ("sequential", "clock tree"):
        line = ", ".join(f"{flavour} {clocked[kind, flavour]}" for flavour in ("RVT", "LVT", "SLVT")
                         if clocked[kind, flavour] or flavour == "RVT")
        print(f"  {kind:<11} {line}")

    faults = []
    if share["SLVT"] > SLVT_MAX:
        faults.append(f"SLVT {share['SLVT']:.1f}% over {SLVT_MAX:.0f}%")
    if share["RVT"] < RVT_MIN:
        faults.append(f"RVT {share['RVT']:.1f}% under {RVT_MIN:.0f}%")
    if off_rvt:
        faults.append(f"{len(off_rvt)} flip-flops, clock gates or clock buffers not RVT, such as {off_rvt[0]}")
    print(f"  limits: {'; '.join(faults) if faults else 'met'} (SLVT at most {SLVT_MAX:.0f}%, RVT at least {RVT_MIN:.0f}%)")
    if args.check and faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
