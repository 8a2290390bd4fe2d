#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# abstract_match_bad.py : abstracts rebuilt from a released table, with faults
# ---------------------------------------------------------------------------
"""Write LEF abstracts from a table of abstract_table.py: one equal to the
table, and copies each with one kind of fault.

  same      as the table
  moved     the clk pin one track (0.288 um) along its edge
  layer     the clk pin on M4 instead of its table layer
  pins      the last signal pin renamed, so one pin is missing and one extra
  strap     the first VDD strap 0.2 um to the east
  outline   the notch 2.16 um smaller on each side, the size kept
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from abstract_table import read_table  # noqa: E402

VARIANTS = ["same", "moved", "layer", "pins", "strap", "outline"]


def shift(shape, dx, dy):
    x0, y0, x1, y1 = (int(value) for value in shape.split())
    return f"{x0 + dx} {y0 + dy} {x1 + dx} {y1 + dy}"


def variant_rows(rows, variant):
    rows = [list(row) for row in rows]
    signal = [row for row in rows if row[0] == "pin"]
    if variant == "moved":
        height = int(next(row for row in rows if row[0] == "size")[5].split()[1])
        row = next(row for row in signal if row[1] == "clk")
        _, y0, _, y1 = (int(value) for value in row[5].split())
        row[5] = shift(row[5], 288, 0) if y0 == 0 or y1 == height else shift(row[5], 0, 288)
    elif variant == "layer":
        row = next(row for row in signal if row[1] == "clk")
        row[4] = "M4" if row[4] != "M4" else "M5"
    elif variant == "pins":
        last = signal[-1][1]
        for row in signal:
            if row[1] == last:
                row[1] = last + "_renamed"
    elif variant == "strap":
        row = next(row for row in rows if row[0] == "strap" and row[1] == "VDD")
        row[5] = shift(row[5], 200, 0)
    elif variant == "outline":
        for row in rows:
            if row[0] == "obstruction" and row[4] == "M1":
                x0, y0, x1, y1 = (int(value) for value in row[5].split())
                if y0 == 0:
                    row[5] = f"{x0} {y0} {x1} {y1 + 2160}"
                else:
                    row[5] = f"{x0} {y0 + 2160} {x1 + 2160} {y1}"
    return rows


def write_lef(path, rows):
    def um(shape):
        return " ".join(f"{int(value) / 1000:.3f}" for value in shape.split())

    size = next(row for row in rows if row[0] == "size")
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "  DATABASE MICRONS 1000 ;",
             "END UNITS", "", f"MACRO {size[1]}", "  CLASS BLOCK ;", f"  FOREIGN {size[1]} 0 0 ;",
             f"  SIZE {um(size[5]).replace(' ', ' BY ')} ;"]
    pins = {}
    for row in rows:
        if row[0] in ("pin", "strap"):
            pins.setdefault(row[1], []).append(row)
    for name, shapes in pins.items():
        lines += [f"  PIN {name}", f"    DIRECTION {shapes[0][2]} ;", f"    USE {shapes[0][3]} ;", "    PORT"]
        for row in shapes:
            lines += [f"      LAYER {row[4]} ;", f"        RECT {um(row[5])} ;"]
        lines += ["    END", f"  END {name}"]
    lines.append("  OBS")
    for row in rows:
        if row[0] == "obstruction":
            lines += [f"    LAYER {row[4]} ;", f"      RECT {um(row[5])} ;"]
    lines += ["  END", f"END {size[1]}", "END LIBRARY", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", required=True)
    parser.add_argument("--out", required=True, help="folder for the LEF files")
    options = parser.parse_args()

    _, rows = read_table(options.table)
    os.makedirs(options.out, exist_ok=True)
    for variant in VARIANTS:
        path = os.path.join(options.out, f"abstract_{variant}.lef")
        write_lef(path, variant_rows(rows, variant))
        print(f"abstract_match_bad: {variant} to {path}")


if __name__ == "__main__":
    main()
