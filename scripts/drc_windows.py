#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drc_windows.py : union of the DRC windows of several sign-off draws
# ---------------------------------------------------------------------------
"""List the die windows that each sign-off DRC run checked, their union, and
the windows that no run checked.

Each argument is the output folder of one sign-off run with the drc check.
The run's report.json gives the check's status and notes; its drc/ folder
holds one GDS clip per window that the deck ran on. The die is split into
tiles of about 10 um (23 x 23 on this die), and a clip's window is the tile
that holds its centre. A clip that holds only slivers of cells names no
window for sure, and is counted as drawing none. The script fails on a
folder without a report, a drc check or clips, on a clip that it cannot
read, and on a run whose drc check did not pass. The windows of each run are
recorded in its drc/ folder (windows.json, tied to the run's report), and
--prune then deletes the clips of a passed run, whose record stands in for
them in later calls.
"""

import argparse
import hashlib
import json
import math
import os
import re
import sys
from collections import Counter

WINDOW_RECORD = "windows.json"

import klayout.db as kdb

import vt_mix


def die_box(path):
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                xs, ys = values[0::2], values[1::2]
                return min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units
    sys.exit(f"drc_windows: no DIEAREA in {path}")


def clip_tile(layout, cell, die, tile, halo=2.5, least=2.0):
    """Window of a clip: the tile that its cut layers centre on.

    Shapes are cut near the window, while long straps stay whole along
    their length and the die's boundary is kept. Along each axis, a layer
    no wider than a window and its halo was cut there. Weighted by their
    extent, most such layers must centre in one tile, since slivers of
    cells at the window's edge may centre in the next. A clip whose cut
    layers all span under two microns holds slivers only, which place it
    in no window for sure; it is returned as "sliver".
    """
    window = []
    widest = 0.0
    for axis in range(2):
        tiles = Counter()
        for index in layout.layer_indexes():
            shapes = cell.shapes(index)
            if not shapes.size():
                continue
            box = kdb.Region(shapes).bbox().to_dtype(layout.dbu)
            start, end = (box.left, box.right) if axis == 0 else (box.bottom, box.top)
            if end - start <= tile[axis] + halo:
                tiles[math.floor(((start + end) / 2 - die[axis]) / tile[axis])] += end - start
                widest = max(widest, end - start)
        if not tiles:
            return None
        (number, count), = tiles.most_common(1)
        if count < 0.6 * sum(tiles.values()):
            return None
        window.append(number)
    return "sliver" if widest < least else tuple(window)


def windows_of_run(folder, die, tile):
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        sys.exit(f"drc_windows: no report.json in {folder}")
    with open(report) as handle:
        data = json.load(handle)
    check = data.get("checks", {}).get("drc")
    if not check:
        sys.exit(f"drc_windows: {report} has no drc check")
    clips = sorted(name for name in os.listdir(os.path.join(folder, "drc"))
                   if re.fullmatch(r"window\d+\.gds", name))
    record = os.path.join(folder, "drc", WINDOW_RECORD)
    if not clips and os.path.isfile(record):
        with open(record) as handle:
            kept = json.load(handle)
        if kept.get("report") != report_digest(report):
            sys.exit(f"drc_windows: {record} belongs to another run of {folder}")
        return check, data.get("verdict", ""), kept["clips"], kept["slivers"], {tuple(window) for window in kept["drawn"]}
    if not clips:
        sys.exit(f"drc_windows: no window clips in {folder}/drc")
    drawn = set()
    slivers = 0
    for name in clips:
        layout = kdb.Layout()
        try:
            layout.read(os.path.join(folder, "drc", name))
        except RuntimeError as error:
            sys.exit(f"drc_windows: {folder}/drc/{name}: {error}")
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"drc_windows: {folder}/drc/{name} has {len(tops)} top cells")
        window = clip_tile(layout, tops[0], die, tile)
        if window is None:
            sys.exit(f"drc_windows: {folder}/drc/{name} was cut to no single window")
        if window == "sliver":
            slivers += 1
            continue
        if window in drawn:
            sys.exit(f"drc_windows: two clips of {folder}/drc fall on window {window}")
        drawn.add(window)
    with open(record, "w") as handle:
        json.dump({"report": report_digest(report), "clips": len(clips), "slivers": slivers,
                   "drawn": sorted(drawn)}, handle)
    return check, data.get("verdict", ""), len(clips), slivers, drawn


def report_digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def prune_clips(folder):
    """Delete a recorded run's clips and the deck's working files beside them."""
    drc = os.path.join(folder, "drc")
    for name in os.listdir(drc):
        if name != WINDOW_RECORD and name.endswith((".gds", ".gds.gz", ".oas")):
            os.remove(os.path.join(drc, name))


def tile_contents(design, lefs, die, tile, columns, rows):
    """Tiles that hold a logic cell, a fill or tap cell, and an SRAM."""
    masters = vt_mix.read_lefs(lefs)
    layout = vt_mix.Layout(design, False)
    cells, physical, macros = set(), set(), set()
    for name, (master, place) in layout.components.items():
        if master not in masters:
            sys.exit(f"drc_windows: no LEF for {master} of {name}")
        if place is None:
            continue
        width, height = masters[master]["size"]
        if not vt_mix.CELL.match(master):
            found = macros
        elif vt_mix.PHYSICAL.match(master):
            found = physical
        else:
            found = cells
        first = (math.floor((place[0] - die[0]) / tile[0]), math.floor((place[1] - die[1]) / tile[1]))
        last = (math.floor((place[0] + width - die[0] - 1e-6) / tile[0]),
                math.floor((place[1] + height - die[1] - 1e-6) / tile[1]))
        for column in range(max(first[0], 0), min(last[0], columns - 1) + 1):
            for row in range(max(first[1], 0), min(last[1], rows - 1) + 1):
                found.add((column, row))
    return cells, physical, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="output folders of sign-off runs")
    parser.add_argument("--def", dest="design", required=True, help="DEF of the layout, for the die")
    parser.add_argument("--window", type=float, default=10.0, help="window size in um")
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF, to say what an undrawn window holds")
    parser.add_argument("--prune", action="store_true", help="delete each passed run's clips once its windows are recorded")
    args = parser.parse_args()

    die = die_box(args.design)
    columns = math.ceil((die[2] - die[0]) / args.window - 1e-9)
    rows = math.ceil((die[3] - die[1]) / args.window - 1e-9)
    tile = ((die[2] - die[0]) / columns, (die[3] - die[1]) / rows)
    every = {(column, row) for column in range(columns) for row in range(rows)}

    union = set()
    failed = []
    print(f"{'run':<40} {'drc':<6} {'clips':>6} {'slivers':>8} {'windows':>8} {'new':>5} {'union':>6}")
    for folder in args.runs:
        check, verdict, clips, slivers, drawn = windows_of_run(folder, die, tile)
        outside = drawn - every
        if outside:
            sys.exit(f"drc_windows: {folder} has windows outside the die: {sorted(outside)[:3]}")
        new = drawn - union
        union |= drawn
        print(f"{folder:<40} {check['status']:<6} {clips:>6} {slivers:>8} {len(drawn):>8} {len(new):>5} {len(union):>6}")
        for note in check.get("notes", []):
            if "windows" in note:
                print(f"    note: {note}")
        if check["status"] != "pass":
            failed.append(folder)
        elif args.prune:
            prune_clips(folder)

    left = sorted(every - union)
    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um: {columns} x {rows} = {len(every)} windows of "
          f"{tile[0]:.3f} x {tile[1]:.3f} um; {len(union)} drawn by at least one run, {len(left)} by none")
    if left and args.lef:
        cells, physical, macros = tile_contents(args.design, args.lef, die, tile, columns, rows)
        half = ((die[2] - die[0]) / 2, (die[3] - die[1]) / 2)
        reasons = {}
        for column, row in left:
            if column * tile[0] >= half[0] and row * tile[1] >= half[1]:
                reasons[column, row] = "lie in the notch, which holds nothing of the block"
            elif (column, row) in cells:
                reasons[column, row] = "hold logic cells"
            elif (column, row) in macros:
                reasons[column, row] = "hold an SRAM, and fill or tap cells at most"
            elif (column, row) in physical:
                reasons[column, row] = "hold fill and tap cells only"
            else:
                reasons[column, row] = "hold no cell (die margin)"
        for reason in sorted(set(reasons.values())):
            windows = [window for window in left if reasons[window] == reason]
            print(f"{len(windows)} windows drawn by no run {reason}:")
            for start in range(0, len(windows), 12):
                print("    " + " ".join(f"({column},{row})" for column, row in windows[start:start + 12]))
    elif left:
        print("windows drawn by no run (column, row from the southwest corner):")
        for start in range(0, len(left), 12):
            print("    " + " ".join(f"({column},{row})" for column, row in left[start:start + 12]))
    if failed:
        sys.exit(f"drc_windows: the drc check did not pass in {', '.join(failed)}")


if __name__ == "__main__":
    main()
