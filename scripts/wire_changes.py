#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# wire_changes.py : masks and nets that a metal change touched
# ---------------------------------------------------------------------------
# Compares the signal wiring of two DEFs of one design net by net. A via
# counts on its cut layer and on both metal layers of its enclosures. The
# grid, the components and the pins must be unchanged; any difference there
# fails the report, as does a file without a NETS section.
import argparse
import collections
import re
import sys

LAYERS = [f"M{level}" for level in range(1, 10)] + [f"V{level}" for level in range(1, 10)] + ["Pad"]


def sections(path):
    found = {"NETS": {}, "SPECIALNETS": [], "COMPONENTS": [], "PINS": []}
    current = None
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            head = line.split(" ", 1)[0].rstrip("\n")
            if head in found and not line.startswith(" "):
                current = head
                continue
            if line.startswith("END "):
                current = None
                continue
            if current == "NETS":
                if line.lstrip().startswith("- "):
                    name = line.split()[1]
                    lines = [line]
                else:
                    lines.append(line)
                if line.rstrip().endswith(";"):
                    found["NETS"][name] = "".join(lines)
            elif current:
                found[current].append(line)
    if not found["NETS"]:
        sys.exit(f"wire_changes: no NETS section in {path}")
    return found


def elements(text):
    start = text.find("+ ROUTED")
    if start < 0:
        return collections.Counter()
    wiring = text[start:].replace("+ ROUTED", "NEW").replace(";", " ")
    parts = [" ".join(part.split()) for part in wiring.split("NEW")[1:]]
    return collections.Counter(part for part in parts if part)


def layers_of(element):
    via = re.search(r"\)\s+(VIA(\d)(\d|Pad)\w*)$", element)
    if via:
        lower = int(via.group(2))
        upper = "Pad" if via.group(3) == "Pad" else f"M{via.group(3)}"
        return [f"M{lower}", f"V{lower}", upper]
    if re.search(r"\)\s+\S+$", element):
        sys.exit(f"wire_changes: via of unknown layers in '{element}'")
    return [element.split()[0]]


parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("changed")
args = parser.parse_args()

base = sections(args.base)
changed = sections(args.changed)

faults = []
for section in ("SPECIALNETS", "COMPONENTS", "PINS"):
    if base[section] != changed[section]:
        faults.append(f"{section} differ")

per_layer = collections.defaultdict(set)
touched = []
for net in sorted(set(base["NETS"]) | set(changed["NETS"])):
    before = elements(base["NETS"].get(net, ""))
    after = elements(changed["NETS"].get(net, ""))
    if before == after:
        continue
    touched.append(net)
    for element in (before - after) + (after - before):
        for layer in layers_of(element):
            per_layer[layer].add(net)

added = sorted(set(changed["NETS"]) - set(base["NETS"]))
removed = sorted(set(base["NETS"]) - set(changed["NETS"]))
print(f"wire_changes: {len(touched)} nets with changed wiring, {len(added)} new nets, {len(removed)} nets removed")
print("layer  nets  names")
for layer in LAYERS:
    if layer in per_layer:
        names = sorted(per_layer[layer])
        shown = " ".join(names[:8]) + (" ..." if len(names) > 8 else "")
        print(f"{layer:<6} {len(names):4d}  {shown}")
print("unchanged: " + " ".join(layer for layer in LAYERS if layer not in per_layer))
for fault in faults:
    print(f"wire_changes: {fault}")
sys.exit(1 if faults else 0)
