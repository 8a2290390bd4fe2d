#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds_merge.py : final DEF streamed out with the kit's cell layouts
# ---------------------------------------------------------------------------
"""Stream a routed DEF to GDS with KLayout and merge the standard cell GDS.

Cells without a layout fail the merge, except those that --black-box
matches (the SRAM macros), which keep only their LEF pins. The die area is
drawn as the L, and nothing of the block is left in the notch.
"""

import argparse
import re
import sys

import klayout.db as db


def layer_map(path):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    if not found:
        sys.exit(f"gds_merge: no DEF layer map in {path}")
    return dict((name, (int(layer), int(datatype)))
                for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", found.group(1)))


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

    # Streaming the DEF leaves two markers over the notch: the die area, a box
    # over the whole square, and the notch's placement blockage on a layer of
    # its own. The die area is redrawn as the L, and top-cell shapes on layers
    # that the kit's layer map does not name are dropped.
    named = layer_map(args.tech)
    if "DIEAREA" not in named:
        sys.exit(f"gds_merge: no DIEAREA layer in {args.tech}")
    die_layer = result.find_layer(*named["DIEAREA"])
    if die_layer is None or merged.shapes(die_layer).size() != 1:
        sys.exit("gds_merge: the top cell has no single die area shape")
    die = next(merged.shapes(die_layer).each()).bbox()
    half_x = die.left + die.width() // 2
    half_y = die.bottom + die.height() // 2
    outline = db.Polygon([db.Point(die.left, die.bottom), db.Point(die.right, die.bottom),
                          db.Point(die.right, half_y), db.Point(half_x, half_y),
                          db.Point(half_x, die.top), db.Point(die.left, die.top)])
    merged.shapes(die_layer).clear()
    merged.shapes(die_layer).insert(outline)
    kit_layers = set(named.values())
    dropped = 0
    for index in result.layer_indexes():
        info = result.get_info(index)
        if merged.shapes(index).size() and (info.layer, info.datatype) not in kit_layers:
            dropped += merged.shapes(index).size()
            merged.shapes(index).clear()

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
    print(f"gds_merge: {args.out}, {result.cells()} cells, {vias} via cells, {copied} pin shapes copied, "
          f"die area drawn as the L, {dropped} marker shapes dropped")


if __name__ == "__main__":
    main()
