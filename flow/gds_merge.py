#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds_merge.py : final DEF streamed out with the kit's cell layouts
# ---------------------------------------------------------------------------
"""Stream a routed DEF to GDS with KLayout and merge the standard cell GDS.

Cells without a layout fail the merge, except those that --black-box
matches (the SRAM macros), which keep only their LEF pins.
"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS files of the cells")
    parser.add_argument("--black-box", default="^fakeram_", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths are given whole, so the DEF's folder does not matter
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

    # Drop the LEF views of the cells; the kit's layouts replace them
    black_box = re.compile(args.black_box)
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        if not black_box.search(cell.name):
            cell.clear()

    for path in args.gds:
        layout.read(path)

    # Block pins are drawn on the pin datatype only; copy them to the drawing
    # datatype of the same metal, so that the metal reaches the pin's edge.
    copied = 0
    for info in list(layout.layer_infos()):
        if info.datatype != 251:
            continue
        source = layout.layer(info)
        target = layout.layer(info.layer, 0)
        shapes = top.shapes(source)
        copied += shapes.size()
        top.shapes(target).insert(shapes)

    result = db.Layout()
    result.dbu = layout.dbu
    merged = result.create_cell(args.top)
    merged.copy_tree(top)

    faults = []
    for cell in result.each_cell():
        if cell.cell_index() == merged.cell_index():
            continue
        if cell.is_empty() and not black_box.search(cell.name):
            faults.append(f"cell {cell.name} has no layout")
        if cell.parent_cells() == 0:
            faults.append(f"cell {cell.name} is placed nowhere")
    vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
    if not vias:
        faults.append("no via cell: the LEF files were not found")

    for fault in faults[:40]:
        print(f"gds_merge: {fault}")
    if faults:
        sys.exit(f"gds_merge: {len(faults)} faults, no GDS written")

    result.write(args.out)
    print(f"gds_merge: {args.out}, {result.cells()} cells, {vias} via cells, {copied} pin shapes copied")


if __name__ == "__main__":
    main()
