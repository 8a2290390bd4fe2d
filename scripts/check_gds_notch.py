#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_gds_notch.py : notch of the L kept empty in the GDS
# ---------------------------------------------------------------------------
"""Check that no shape of the block's GDS lies in the notch of the L.

The box and the notch are those of the LEF abstract: the notch is the
northeast quarter of the SIZE box. Every layer and every level of the
hierarchy counts, labels too. A shape that only touches the notch's edges
passes; one that covers any area of it fails, as does any shape outside
the box.
"""

import argparse
import sys

import klayout.db as db

from check_abstract import read_macro


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--lef", required=True, help="abstract whose SIZE gives the box")
    parser.add_argument("--top", default="pimc")
    args = parser.parse_args()

    size = read_macro(args.lef)[0]
    if size is None:
        sys.exit(f"check_gds_notch: no SIZE in {args.lef}")
    width, height = size

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"check_gds_notch: no cell {args.top} in {args.gds}")
    outline = db.DBox(0, 0, width, height).to_itype(layout.dbu)
    notch = db.DBox(width / 2, height / 2, width, height).to_itype(layout.dbu)
    notch_region = db.Region(notch)

    faults = []
    by_layer = {}
    used_layers = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if top.bbox_per_layer(index).empty():
            continue
        used_layers += 1
        if not top.bbox_per_layer(index).inside(outline):
            faults.append(f"{info} reaches {top.bbox_per_layer(index).to_dtype(layout.dbu)}, outside the box")
        found = top.begin_shapes_rec_touching(index, notch)
        while not found.at_end():
            shape = found.shape()
            where = layout.cell(found.cell_index()).name
            if shape.is_text():
                point = found.trans() * shape.text.trans.disp
                hit = notch.left < point.x < notch.right and notch.bottom < point.y < notch.top
                text = f"label '{shape.text.string}' at {point.to_dtype(layout.dbu)}"
            elif shape.polygon is not None:
                hit = not (db.Region(shape.polygon.transformed(found.trans())) & notch_region).is_empty()
                text = f"shape {(found.trans() * shape.bbox()).to_dtype(layout.dbu)}"
            else:
                hit = (found.trans() * shape.bbox()).overlaps(notch)
                text = f"shape {(found.trans() * shape.bbox()).to_dtype(layout.dbu)}"
            if hit:
                by_layer[str(info)] = by_layer.get(str(info), 0) + 1
                faults.append(f"{info} {text} of cell {where} lies in the notch")
            found.next()

    print(f"check_gds_notch: {args.gds}, cell {args.top}, box {width} x {height} um, notch from "
          f"({width / 2}, {height / 2}), {used_layers} layers with shapes")
    if by_layer:
        print("check_gds_notch: shapes in the notch by layer: "
              + ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items())))
    if not used_layers:
        faults.append("no shape at all")
    for fault in faults[:20]:
        print(f"check_gds_notch: {fault}")
    if faults:
        sys.exit(f"check_gds_notch: FAIL, {len(faults)} faults")
    print("check_gds_notch: PASS")


if __name__ == "__main__":
    main()
