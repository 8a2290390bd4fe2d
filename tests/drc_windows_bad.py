#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drc_windows_bad.py : sign-off DRC folders that the window union must fail
# ---------------------------------------------------------------------------
"""Write three small run folders and a DEF of a 50 x 50 um die.

The first run passed and drew two windows, (1, 2) and (3, 0). The second
drew (1, 2) again but its drc check failed. The third holds a clip whose
layers centre on two tiles alike, which names no single window.
"""

import argparse
import json
import os

import klayout.db as db


def clip(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pimc")
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 50, 50))
    for (number, x0, y0, x1, y1) in boxes:
        top.shapes(layout.layer(number, 0)).insert(db.DBox(x0, y0, x1, y1))
    layout.write(path)


def run(folder, status, clips):
    os.makedirs(os.path.join(folder, "drc"), exist_ok=True)
    report = {"verdict": "PASS" if status == "pass" else "FAIL",
              "checks": {"drc": {"status": status, "notes": ["the deck ran on 2 of the die's 25 windows"]}}}
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump(report, handle)
    for index, boxes in enumerate(clips):
        clip(os.path.join(folder, "drc", f"window{index}.gds"), boxes)


def tile(column, row):
    return [(19, column * 10 - 0.5, row * 10 - 0.5, column * 10 + 10.5, row * 10 + 10.5),
            (50, column * 10 + 2, 0, column * 10 + 3, 50)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(os.path.join(args.out, "die.def"), "w") as handle:
        handle.write("VERSION 5.8 ;\nDESIGN pimc ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                     "DIEAREA ( 0 0 ) ( 50000 50000 ) ;\nEND DESIGN\n")
    run(os.path.join(args.out, "run_good"), "pass", [tile(1, 2), tile(3, 0)])
    run(os.path.join(args.out, "run_failed"), "fail", [tile(1, 2)])
    run(os.path.join(args.out, "run_split"), "pass", [[(19, 5, 5, 10, 10), (20, 10, 5, 15, 10)]])


if __name__ == "__main__":
    main()
