#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_abstract_match.py : LEF abstract against a released one's table
# ---------------------------------------------------------------------------
"""Compare a LEF abstract with the table of a released abstract, written by
abstract_table.py. Any change of size, outline, pin direction, layer or
shape, supply strap or obstruction, and any missing or extra pin, is a
fault.
"""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from abstract_table import AbstractError, read_lef, read_table, rows_of  # noqa: E402


def microns(shape):
    return " ".join(",".join(f"{int(value) / 1000:g}" for value in word.split(",")) for word in shape.split())


def describe(rows):
    return "; ".join(f"{layer} ({microns(shape)})" for _, _, _, _, layer, shape in sorted(rows))


def compare(reference, current):
    faults = []

    # Size and outline
    for kind in ("size", "outline"):
        old = [row for row in reference if row[0] == kind]
        new = [row for row in current if row[0] == kind]
        if old != new:
            faults.append(f"{kind} changed: {describe(old) or 'none'} in the table, {describe(new) or 'none'} now")

    # Pins and straps
    for kind in ("pin", "strap"):
        old = collections.defaultdict(list)
        new = collections.defaultdict(list)
        for row in reference:
            if row[0] == kind:
                old[row[1]].append(row)
        for row in current:
            if row[0] == kind:
                new[row[1]].append(row)
        label = "pin" if kind == "pin" else "supply pin"
        for name in sorted(set(old) - set(new)):
            faults.append(f"{label} {name} is missing")
        for name in sorted(set(new) - set(old)):
            faults.append(f"{label} {name} is extra: {new[name][0][2]} on {describe(new[name])}")
        for name in sorted(set(old) & set(new)):
            before, after = sorted(old[name]), sorted(new[name])
            if {row[2:4] for row in before} != {row[2:4] for row in after}:
                faults.append(f"{label} {name} changed direction or use: "
                              f"{' '.join(before[0][2:4])} in the table, {' '.join(after[0][2:4])} now")
            if {row[4] for row in before} != {row[4] for row in after}:
                faults.append(f"{label} {name} changed layer: {describe(before)} in the table, {describe(after)} now")
            elif [row[4:] for row in before] != [row[4:] for row in after]:
                what = "strap moved" if kind == "strap" else "moved"
                gone = [row for row in before if row[4:] not in {other[4:] for other in after}]
                came = [row for row in after if row[4:] not in {other[4:] for other in before}]
                faults.append(f"{label} {name} {what}: {describe(gone) or 'nothing'} in the table, "
                              f"{describe(came) or 'nothing'} now")

    # Obstructions
    old = collections.Counter((row[4], row[5]) for row in reference if row[0] == "obstruction")
    new = collections.Counter((row[4], row[5]) for row in current if row[0] == "obstruction")
    for layer, shape in sorted((old - new).elements()):
        faults.append(f"obstruction on {layer} ({microns(shape)}) is missing")
    for layer, shape in sorted((new - old).elements()):
        faults.append(f"obstruction on {layer} ({microns(shape)}) is extra")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("--table", required=True)
    parser.add_argument("--outline-layer", default="M1")
    options = parser.parse_args()

    try:
        header, reference = read_table(options.table)
        abstract = read_lef(options.lef)
        current = rows_of(abstract, options.outline_layer)
    except AbstractError as error:
        print(f"check_abstract_match: FAIL {error}")
        sys.exit(1)

    release = header[0].lstrip("# ") if header else options.table
    print(f"check_abstract_match: {options.lef} against {options.table}")
    print(f"check_abstract_match: {release}")
    counts = collections.Counter(row[0] for row in reference)
    print(f"check_abstract_match: table of {counts['pin']} pin shapes, {counts['strap']} strap shapes, "
          f"{counts['obstruction']} obstruction shapes")
    faults = compare(reference, current)
    for fault in faults:
        print(f"check_abstract_match: {fault}")
    if faults:
        print(f"check_abstract_match: {len(faults)} faults")
        print("check_abstract_match: FAIL")
        sys.exit(1)
    print("check_abstract_match: PASS, size, outline, every pin, strap and obstruction as in the table")


if __name__ == "__main__":
    main()
