#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# abstract_table.py : table of a LEF abstract's outline, pins and straps
# ---------------------------------------------------------------------------
"""Write the outline, pins and supply straps of a block's LEF abstract as a
table, the reference that check_abstract_match.py compares later abstracts
with. Coordinates are in database units of the LEF (nm at 1000 per um).

    python3 scripts/abstract_table.py --lef pimc.lef --release 2.0 \\
        --source "commit 437d019, make views" --out tests/cases/abstract_2_0.tsv
"""

import argparse
import os
import sys

COLUMNS = ["kind", "name", "direction", "use", "layer", "shape"]
SUPPLY = ("POWER", "GROUND")


class AbstractError(Exception):
    pass


# ---------------------------------------------------------------------------
# LEF reading
# ---------------------------------------------------------------------------
def read_lef(path):
    """Macro name, size, units, pins and obstructions of a one-macro LEF."""
    if not os.path.isfile(path):
        raise AbstractError(f"no LEF {path}")
    units = 1000
    macro = None
    size = None
    pins = {}
    obstructions = []
    section = pin = layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "DATABASE" and len(words) > 2 and words[1] == "MICRONS":
                units = int(float(words[2]))
            elif key == "MACRO":
                if macro is not None:
                    raise AbstractError(f"{path}:{number}: a second macro, {words[1]}")
                macro = words[1]
            elif key == "SIZE":
                size = (to_units(words[1], units), to_units(words[3], units))
            elif key == "PIN":
                section, pin, layer = "pin", words[1], None
                if pin in pins:
                    raise AbstractError(f"{path}:{number}: pin {pin} given twice")
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif key == "DIRECTION" and section == "pin":
                pins[pin]["direction"] = words[1]
            elif key == "USE" and section == "pin":
                pins[pin]["use"] = words[1]
            elif key == "OBS":
                section, pin, layer = "obs", None, None
            elif key == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
                section = pin = None
            elif key == "END" and section == "obs" and len(words) == 1:
                section = None
            elif key == "LAYER" and section:
                layer = words[1]
            elif key in ("RECT", "POLYGON", "VIA") and section:
                if key != "RECT":
                    raise AbstractError(f"{path}:{number}: {key} shapes are not read")
                if layer is None:
                    raise AbstractError(f"{path}:{number}: a shape before any LAYER")
                box = tuple(to_units(word, units) for word in words[1:5])
                if section == "pin":
                    pins[pin]["shapes"].append((layer, box))
                else:
                    obstructions.append((layer, box))
    if macro is None or size is None:
        raise AbstractError(f"{path}: no MACRO with a SIZE")
    for name, pin in pins.items():
        if not pin["shapes"]:
            raise AbstractError(f"{path}: pin {name} has no shape")
        if pin["direction"] is None:
            raise AbstractError(f"{path}: pin {name} has no direction")
    return {"macro": macro, "units": units, "size": size, "pins": pins, "obstructions": obstructions}


def to_units(word, units):
    return round(float(word) * units)


# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
def outline(boxes):
    """Vertices of the union of rectangles, counter-clockwise from the lowest
    left corner. The union must be one polygon without holes."""
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    filled = set()
    for column in range(len(xs) - 1):
        for row in range(len(ys) - 1):
            middle_x = (xs[column] + xs[column + 1]) / 2
            middle_y = (ys[row] + ys[row + 1]) / 2
            if any(box[0] < middle_x < box[2] and box[1] < middle_y < box[3] for box in boxes):
                filled.add((column, row))
    if not filled:
        raise AbstractError("no outline shapes")

    # Boundary edges, each with the filled cell on its left
    edges = {}
    for column, row in filled:
        x0, x1, y0, y1 = xs[column], xs[column + 1], ys[row], ys[row + 1]
        if (column, row - 1) not in filled:
            edges[(x0, y0)] = (x1, y0)
        if (column + 1, row) not in filled:
            edges[(x1, y0)] = (x1, y1)
        if (column, row + 1) not in filled:
            edges[(x1, y1)] = (x0, y1)
        if (column - 1, row) not in filled:
            edges[(x0, y1)] = (x0, y0)

    start = min(edges, key=lambda point: (point[1], point[0]))
    points, point = [start], edges[start]
    while point != start:
        points.append(point)
        point = edges.pop(point)
    edges.pop(start)
    if edges:
        raise AbstractError("the outline is not one polygon without holes")

    corners = []
    for index, point in enumerate(points):
        before, after = points[index - 1], points[(index + 1) % len(points)]
        if not (before[0] == point[0] == after[0] or before[1] == point[1] == after[1]):
            corners.append(point)
    return corners


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
def rows_of(abstract, outline_layer):
    rows = []
    width, height = abstract["size"]
    rows.append(("size", abstract["macro"], "", "", "", f"{width} {height}"))
    boxes = [box for layer, box in abstract["obstructions"] if layer == outline_layer]
    if not boxes:
        raise AbstractError(f"no obstruction on {outline_layer}, which gives the outline")
    vertices = " ".join(f"{x},{y}" for x, y in outline(boxes))
    rows.append(("outline", abstract["macro"], "", "", outline_layer, vertices))
    for name in sorted(abstract["pins"]):
        pin = abstract["pins"][name]
        kind = "strap" if pin["use"] in SUPPLY else "pin"
        for layer, box in sorted(pin["shapes"]):
            rows.append((kind, name, pin["direction"], pin["use"], layer, " ".join(str(value) for value in box)))
    for layer, box in sorted(abstract["obstructions"]):
        rows.append(("obstruction", "", "", "", layer, " ".join(str(value) for value in box)))
    return rows


def read_table(path):
    """Rows and header lines of a table written by this script."""
    if not os.path.isfile(path):
        raise AbstractError(f"no table {path}")
    header, rows = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                header.append(line)
                continue
            fields = line.split("\t")
            if fields == COLUMNS:
                continue
            if len(fields) != len(COLUMNS) or fields[0] not in ("size", "outline", "pin", "strap", "obstruction"):
                raise AbstractError(f"{path}:{number}: not a row of the table: {line!r}")
            rows.append(tuple(fields))
    if not any(row[0] == "size" for row in rows) or not any(row[0] == "outline" for row in rows):
        raise AbstractError(f"{path}: no size or outline row")
    return header, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--release", required=True, help="release whose abstract the LEF is")
    parser.add_argument("--source", required=True, help="commit and run that wrote the LEF")
    parser.add_argument("--outline-layer", default="M1", help="obstruction layer whose union is the outline")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        abstract = read_lef(options.lef)
        rows = rows_of(abstract, options.outline_layer)
    except AbstractError as error:
        sys.exit(f"abstract_table: {error}")

    pins = sum(1 for pin in abstract["pins"].values() if pin["use"] not in SUPPLY)
    supplies = len(abstract["pins"]) - pins
    with open(options.out, "w") as out:
        out.write(f"# Release {options.release} abstract of {abstract['macro']}: outline, pins and supply straps\n")
        out.write(f"# Generated by scripts/abstract_table.py from the LEF of release {options.release}, "
                  f"{options.source}; not edited by hand\n")
        out.write(f"# Coordinates in database units, {abstract['units']} per um; "
                  f"{pins} signal pins, {supplies} supply pins\n")
        out.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    print(f"abstract_table: {len(rows)} rows, {pins} signal pins and {supplies} supply pins to {options.out}")


if __name__ == "__main__":
    main()
