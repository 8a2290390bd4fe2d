#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_abstract.py : notch and pin layers of the LEF abstract
# ---------------------------------------------------------------------------
"""Check the block's LEF abstract against the L outline.

The notch is the northeast quarter of the macro's SIZE box. No obstruction
or pin shape may reach into it, every obstruction must lie inside the L,
and every signal pin must be on one of the --pin-layers.
"""

import argparse
import sys


def read_macro(path):
    size = None
    shapes = []
    pins = {}
    section = None
    pin = None
    use = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                section, pin = "pin", words[1]
                pins[pin] = []
            elif key == "USE" and section == "pin":
                use[pin] = words[1]
            elif key == "OBS":
                section, pin = "obs", None
            elif key == "END" and len(words) > 1 and section == "pin" and words[1] == pin:
                section, pin = None, None
            elif key == "END" and len(words) == 1 and section == "obs":
                section = None
            elif key == "LAYER" and section:
                layer = words[1]
            elif key == "RECT" and section:
                box = tuple(float(value) for value in words[1:5])
                if section == "pin":
                    pins[pin].append((layer, box))
                else:
                    shapes.append((layer, box))
    return size, shapes, pins, use


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def inside(box, other):
    return other[0] <= box[0] and box[2] <= other[2] and other[1] <= box[1] and box[3] <= other[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--pin-layers", default="M4,M5", help="layers allowed for signal pins")
    args = parser.parse_args()

    size, shapes, pins, use = read_macro(args.lef)
    if size is None:
        sys.exit(f"check_abstract: no SIZE in {args.lef}")
    width, height = size
    notch = (width / 2, height / 2, width, height)
    lower = (0.0, 0.0, width, height / 2)
    upper = (0.0, height / 2, width / 2, height)
    allowed = set(args.pin_layers.split(","))

    faults = []
    if not shapes:
        faults.append("no obstruction at all")
    for layer, box in shapes:
        if overlaps(box, notch):
            faults.append(f"obstruction on {layer} {box} reaches into the notch")
        elif not (inside(box, lower) or inside(box, upper)):
            faults.append(f"obstruction on {layer} {box} leaves the L")
    layers = {}
    for name, boxes in pins.items():
        for layer, box in boxes:
            if overlaps(box, notch):
                faults.append(f"pin {name} on {layer} {box} reaches into the notch")
            if use.get(name, "SIGNAL") == "SIGNAL":
                layers[layer] = layers.get(layer, 0) + 1
                if layer not in allowed:
                    faults.append(f"signal pin {name} on {layer}, outside {args.pin_layers}")

    print(f"check_abstract: {args.lef}, box {width} x {height} um, notch from ({notch[0]}, {notch[1]})")
    print(f"check_abstract: {len(shapes)} obstructions, {len(pins)} pins, signal pin shapes by layer: "
          + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    for fault in faults[:20]:
        print(f"check_abstract: {fault}")
    if faults:
        sys.exit(f"check_abstract: FAIL, {len(faults)} faults")
    print("check_abstract: PASS")


if __name__ == "__main__":
    main()
