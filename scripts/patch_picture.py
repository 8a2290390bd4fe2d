#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# patch_picture.py : patched layout with used spares and new wires
# ---------------------------------------------------------------------------
# Cells grey, SRAMs green, unused spare clusters dark red, used spares
# yellow and the wiring of every net that the patch touched cyan. Markers
# are drawn larger than the cells so that they show at the picture's scale.
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Def, PHYSICAL, SPARE_PREFIX, read_lef_sizes  # noqa: E402
from patch_table import read_patch, used_spares  # noqa: E402
from spare_picture import write_png  # noqa: E402

BACKGROUND = (16, 16, 16)
CELL       = (95, 95, 95)
MACRO      = (90, 150, 85)
SPARE      = (120, 30, 30)
USED       = (255, 220, 40)
WIRE       = (60, 220, 240)
NOTCH      = (60, 35, 80)


def routes(def_path, names):
    """Segments of the named nets, in microns."""
    segments = []
    current = None
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.lstrip().startswith("- "):
                current = line.split()[1].replace("\\", "")
            if current not in names:
                continue
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)", re.sub(r"RECT\s*\([^)]*\)", "", line))
            last = None
            for x, y in points:
                x = last[0] if x == "*" else int(x) / 1000
                y = last[1] if y == "*" else int(y) / 1000
                if last is not None:
                    segments.append((last, (x, y)))
                last = (x, y)
            if last is not None and len(points) == 1:
                segments.append((last, last))
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--patch", action="append", required=True)
    parser.add_argument("--nets", required=True, help="file with the touched nets, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels", type=int, default=1200)
    args = parser.parse_args()

    used = set()
    for table in args.patch:
        used |= set(used_spares(read_patch(table)))
    names = {line.strip() for line in open(args.nets) if line.strip()}
    if not used or not names:
        sys.exit("patch_picture: no used spare or no touched net")

    sizes, classes = read_lef_sizes(args.lef)
    layout = Def(args.def_path)
    x0, y0, x1, y1 = layout.die
    scale = args.pixels / max(x1 - x0, y1 - y0)
    width = height = args.pixels
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour):
        left = max(0, int((box[0] - x0) * scale))
        right = min(width, max(left + 1, int((box[2] - x0) * scale)))
        top = max(0, int((y1 - box[3]) * scale))
        bottom = min(height, max(top + 1, int((y1 - box[1]) * scale)))
        line = bytes(colour) * (right - left)
        for row in range(top, bottom):
            start = (row * width + left) * 3
            pixels[start:start + len(line)] = line

    half = (x1 - x0) / 2
    fill((x0 + half, y0 + half, x1, y1), NOTCH)

    marked = []
    for name, (master, x, y, orient) in layout.components.items():
        if master not in sizes or PHYSICAL.match(master):
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        box = (x, y, x + cell_width, y + cell_height)
        if name in used:
            marked.append(box)
        elif name.startswith(SPARE_PREFIX):
            fill((box[0] - 0.6, box[1] - 0.6, box[2] + 0.6, box[3] + 0.6), SPARE)
        else:
            fill(box, MACRO if classes.get(master) == "BLOCK" else CELL)

    thickness = 0.35
    segments = routes(args.def_path, names)
    for (ax, ay), (bx, by) in segments:
        fill((min(ax, bx) - thickness, min(ay, by) - thickness, max(ax, bx) + thickness, max(ay, by) + thickness), WIRE)
    for box in marked:
        fill((box[0] - 1.2, box[1] - 1.2, box[2] + 1.2, box[3] + 1.2), USED)
    found = len(used & set(layout.components))
    if found != len(used):
        sys.exit(f"patch_picture: {len(used) - found} used spares are not in {args.def_path}")
    write_png(args.out, width, height, pixels)
    print(f"patch_picture: {found} used spares and {len(segments)} wire segments of {len(names)} nets in {args.out}")


if __name__ == "__main__":
    main()
