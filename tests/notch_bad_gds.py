#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# notch_bad_gds.py : small GDS with shapes in the notch
# ---------------------------------------------------------------------------
"""Write a 100 x 100 um GDS that the notch check must fail.

It matches the SIZE of tests/cases/abstract_bad.lef. Three shapes lie in
the notch (a wire, a label and a shape of a placed subcell), one leaves
the box, and one only touches the notch's edge, which must pass.
"""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("pimc")
    cell = layout.create_cell("FILLER_ASAP7_75t_R")

    def layer(number, datatype):
        return layout.layer(number, datatype)

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1)

    # Inside the L
    top.shapes(layer(19, 0)).insert(box(0, 0, 100, 50))
    top.shapes(layer(20, 0)).insert(box(0, 50, 50, 100))

    # Touching the notch's lower edge only
    top.shapes(layer(30, 0)).insert(box(60, 49, 70, 50))

    # In the notch: a wire across its west edge, a label, a subcell
    top.shapes(layer(40, 0)).insert(box(45, 70, 60, 70.1))
    top.shapes(layer(40, 2)).insert(db.DText("clk", db.DTrans(db.DVector(75, 75))))
    cell.shapes(layer(1, 0)).insert(box(0, 0, 0.216, 0.27))
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(80, 80))))

    # Leaving the box on the west side
    top.shapes(layer(50, 0)).insert(box(-1, 10, 5, 10.1))

    layout.write(args.out)
    print(f"notch_bad_gds: {args.out} written")


if __name__ == "__main__":
    main()
