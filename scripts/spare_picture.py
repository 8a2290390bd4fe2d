#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_picture.py : placement picture with the spare clusters marked
# ---------------------------------------------------------------------------
"""Draw a placed DEF as a PNG: cells grey, SRAMs green, spare clusters red.

Each cluster is drawn 1.5 um larger all round, so that it shows at the
picture's scale, with a white frame.
"""

import argparse
import os
import re
import struct
import sys
import zlib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Def, PHYSICAL, SPARE_PREFIX, read_lef_sizes  # noqa: E402

BACKGROUND = (16, 16, 16)
CELL = (150, 150, 150)
MACRO = (120, 190, 110)
SPARE = (230, 40, 40)
FRAME = (255, 255, 255)
NOTCH = (70, 40, 90)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels", type=int, default=1200)
    args = parser.parse_args()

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

    clusters = defaultdict(lambda: [float("inf"), float("inf"), -float("inf"), -float("inf")])
    for name, (master, x, y, orient) in layout.components.items():
        if master not in sizes or PHYSICAL.match(master):
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        box = (x, y, x + cell_width, y + cell_height)
        match = re.match(rf"^{SPARE_PREFIX}(c\d+)_", name)
        if match:
            bounds = clusters[match.group(1)]
            bounds[:] = [min(bounds[0], box[0]), min(bounds[1], box[1]), max(bounds[2], box[2]), max(bounds[3], box[3])]
        else:
            fill(box, MACRO if classes.get(master) == "BLOCK" else CELL)

    grow = 1.5
    for bounds in clusters.values():
        outer = (bounds[0] - grow - 0.4, bounds[1] - grow - 0.4, bounds[2] + grow + 0.4, bounds[3] + grow + 0.4)
        fill(outer, FRAME)
        fill((bounds[0] - grow, bounds[1] - grow, bounds[2] + grow, bounds[3] + grow), SPARE)
    write_png(args.out, width, height, pixels)
    print(f"spare_picture: {len(clusters)} clusters marked in {args.out}")


if __name__ == "__main__":
    main()
