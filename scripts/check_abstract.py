#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_abstract.py : notch and pin layers of the LEF abstract
# ---------------------------------------------------------------------------
"""Check the block's LEF abstract against the L outline.

The notch is the northeast quarter of the macro's SIZE box. No obstruction
or pin shape may reach into it, every obstruction must lie inside the L,
and every signal pin must be on one of the --pin-layers. On the
--strap-layers the chip routes between the supply straps, so an obstruction
there may be no wider than a strap, and the supply pins of both kinds lie
on the --supply-layer only.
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
    parser.add_argument("--strap-layers", default="M8,M9", help="layers blocked by supply straps only")
    parser.add_argument("--strap-width", type=float, default=1.6, help="widest strap, in um")
    parser.add_argument("--supply-layer", default="M9", help="layer of the supply pins")
    args = parser.parse_args()

    size, shapes, pins, use = read_macro(args.lef)
    if size is None:
        sys.exit(f"check_abstract: no SIZE in {args.lef}")
    width, height = size
    outline = (0.0, 0.0, width, height)
    notch = (width / 2, height / 2, width, height)
    allowed = set(args.pin_layers.split(","))
    strap_layers = set(args.strap_layers.split(","))

    faults = []
    if not shapes:
        faults.append("no obstruction at all")
    for layer, box in shapes:
        if overlaps(box, notch):
            faults.append(f"obstruction on {layer} {box} reaches into the notch")
        elif not inside(box, outline):
            faults.append(f"obstruction on {layer} {box} leaves the L")
        if layer in strap_layers and min(box[2] - box[0], box[3] - box[1]) > args.strap_width + 0.0005:
            faults.append(f"obstruction on {layer} {box} is wider than a strap ({args.strap_width} um)")

    layers = {}
    supplies = {"POWER": 0, "GROUND": 0}
    for name, boxes in pins.items():
        kind = use.get(name, "SIGNAL")
        for layer, box in boxes:
            if overlaps(box, notch):
                faults.append(f"pin {name} on {layer} {box} reaches into the notch")
            if kind == "SIGNAL":
                layers[layer] = layers.get(layer, 0) + 1
                if layer not in allowed:
                    faults.append(f"signal pin {name} on {layer}, outside {args.pin_layers}")
            elif kind in supplies:
                supplies[kind] += 1
                if layer != args.supply_layer:
                    faults.append(f"supply pin {name} on {layer}, not on {args.supply_layer}")
    for kind, count in supplies.items():
        if not count:
            faults.append(f"no {kind.lower()} pin shape")

    print(f"check_abstract: {args.lef}, box {width} x {height} um, notch from ({notch[0]}, {notch[1]})")
    print(f"check_abstract: {len(shapes)} obstructions, {len(pins)} pins, signal pin shapes by layer: "
          + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
          + f", supply pin shapes {supplies['POWER']} power and {supplies['GROUND']} ground")
    for fault in faults[:20]:
        print(f"check_abstract: {fault}")
    if faults:
        sys.exit(f"check_abstract: FAIL, {len(faults)} faults")
    print("check_abstract: PASS")


if __name__ == "__main__":
    main()
