#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py : holds a placed DEF to the floorplan and scan rules
# ---------------------------------------------------------------------------
"""Check a placed DEF against the floorplan of the L and the scan plan.

Reports utilization over the L and per region, and fails on anything in the
notch, a missing notch blockage, a port on the wrong edge, a macro turned
other than R0 or MY or blocking a pin edge, scan chains of the wrong count
or domain, and signal layers above M7.

With --patch, the spares that a metal-only change's patch table names are
held to the table's nets and traced as scan flops; every other spare is held
to its ties. Without it, every spare must be unused.
"""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

from patch_table import PatchError, read_patch, used_spares

ORIENT_ALLOWED = {"N", "FN"}
TOP_SIGNAL_LAYER = 7
PIN_EDGE_CLEARANCE = 2.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE_PREFIX = "spare_"


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def read_tcl_settings(path):
    values = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.MULTILINE):
        values[match.group(1)] = " ".join(match.group(2).strip("{}").split())
    return values


def read_lef_sizes(paths, inputs=None):
    sizes, classes = {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin is None and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "INPUT" and inputs is not None:
                    inputs.setdefault(macro, set()).add(pin)
    return sizes, classes


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.inputs = set()
        self.blockages = []
        self.nets = defaultdict(list)
        self.routed_layers = set()
        self.special_boxes = []
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = [float(value) / self.units for value in die.groups()]
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                                 text, re.MULTILINE):
            x, y, _, count, _, step, _ = match.groups()
            self.rows.append((float(x) / self.units, float(y) / self.units,
                              (float(x) + int(count) * float(step)) / self.units))
        self.read_components(self.section(text, "COMPONENTS"))
        self.read_pins(self.section(text, "PINS"))
        self.read_blockages(self.section(text, "BLOCKAGES"))
        self.read_nets(self.section(text, "NETS"))
        self.read_special(self.section(text, "SPECIALNETS"))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.MULTILINE | re.DOTALL)
        return match.group(1) if match else ""

    def read_components(self, text):
        for record in text.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                              record, re.DOTALL)
            if match:
                name, master, x, y, orient = match.groups()
                self.components[name.replace("\\", "")] = (master, float(x) / self.units, float(y) / self.units, orient)

    def read_pins(self, text):
        for record in text.split(";\n"):
            name = re.search(r"-\s+(\S+)", record)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", record)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", record)
            if name and direction and direction.group(1) == "INPUT":
                self.inputs.add(name.group(1).replace("\\", ""))
            if name and place:
                self.pins[name.group(1).replace("\\", "")] = (
                    float(place.group(1)) / self.units, float(place.group(2)) / self.units,
                    layer.group(1) if layer else "")

    def read_blockages(self, text):
        for record in text.split(";"):
            kind = "placement" if "PLACEMENT" in record else "layer"
            layer = re.search(r"LAYER\s+(\S+)", record)
            for box in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record):
                corners = [float(value) / self.units for value in box.groups()]
                self.blockages.append((kind, layer.group(1) if layer else None, corners))

    def read_nets(self, text):
        for record in text.split(";\n"):
            name = re.search(r"^\s*-\s+(\S+)", record)
            if not name:
                continue
            net = name.group(1).replace("\\", "")
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record):
                self.nets[net].append((inst.replace("\\", ""), pin))
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", record):
                self.routed_layers.add(layer)

    def read_special(self, text):
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)", text):
            half = float(width) / 2 / self.units
            x1, y1 = float(x1) / self.units, float(y1) / self.units
            x2 = x1 if x2 == "*" else float(x2) / self.units
            y2 = y1 if y2 == "*" else float(y2) / self.units
            self.special_boxes.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
def overlaps(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


def footprint(master, x, y, orient, sizes):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    parser.add_argument("--region-limit", type=float, default=0.85)
    parser.add_argument("--spares", help="spare-cell plan written by the insertion step")
    parser.add_argument("--spares-only", action="store_true", help="check the spare cells alone")
    parser.add_argument("--chains-only", action="store_true", help="check the scan chains alone")
    parser.add_argument("--patch", help="patch table of a metal-only change, which needs --spares")
    args = parser.parse_args()

    settings = read_tcl_settings(args.settings)
    side = float(read_tcl_settings(args.outline)["box_side"])
    half = side / 2
    margin = float(settings.get("core_margin", 0))
    lefs = [path for path in glob.glob(os.path.join(args.lef_dir, "*.lef"))
            if re.search(r"asap7sc7p5t_28_(R|L|SL)_1x|fakeram_256x(64|128)\.lef$", path)]
    inputs = {}
    sizes, classes = read_lef_sizes(lefs, inputs)
    layout = Def(args.def_path)
    faults = []

    patch = {}
    if args.patch:
        try:
            patch = read_patch(args.patch)
        except PatchError as error:
            sys.exit(f"check_floorplan: {error}")
    used = set(used_spares(patch))

    if args.spares:
        faults += check_spares(layout, args.spares, settings, sizes, classes, inputs, patch)
    elif args.spares_only or args.patch:
        sys.exit("check_floorplan: --spares-only and --patch need --spares")
    if args.chains_only:
        faults += check_chains(layout, args.chains, used)
    if args.spares_only or args.chains_only:
        report(faults)
        return
    notch = (half, half, side, side)

    # Outline and notch
    if [round(value, 3) for value in layout.die] != [0.0, 0.0, round(side, 3), round(side, 3)]:
        faults.append(f"die {layout.die} is not the box of {side} um")
    for name, (master, x, y, orient) in layout.components.items():
        if master not in sizes:
            faults.append(f"{name}: no LEF for {master}")
            continue
        if overlaps(footprint(master, x, y, orient, sizes), notch):
            faults.append(f"{name} ({master}) lies in the notch")
    for x1, y, x2 in layout.rows:
        if overlaps((x1, y, x2, y + 0.27), notch):
            faults.append(f"row at y {y:.3f} reaches into the notch")
    for name, (x, y, layer) in layout.pins.items():
        if x > half + 1e-3 and y > half + 1e-3:
            faults.append(f"pin {name} lies in the notch")
    for layer, *box in layout.special_boxes:
        if overlaps(box, notch):
            faults.append(f"supply wire on {layer} enters the notch at {box}")
            break
    if not any(kind == "placement" and box[0] <= half and box[1] <= half and box[2] >= side and box[3] >= side
               for kind, _, box in layout.blockages):
        faults.append("no placement blockage covers the notch")
    blocked = {layer for kind, layer, box in layout.blockages
               if kind == "layer" and box[0] <= half and box[1] <= half and box[2] >= side and box[3] >= side}
    for number in range(1, 10):
        if f"M{number}" not in blocked:
            faults.append(f"no routing blockage on M{number} covers the notch")

    # Pins by edge
    def on_edge(name, edge):
        x, y, _ = layout.pins[name]
        near = 0.5
        return {
            "west": abs(x) < near and y < half,
            "south": abs(y) < near and x < half,
            "north": abs(y - side) < near and x < half,
            "notch_vertical": abs(x - half) < near and y > half,
            "notch_horizontal": abs(y - half) < near and x > half,
        }[edge]

    def expected_edge(name):
        if name.startswith("s_rx_"):
            return "west"
        if name.startswith(("s_fft_", "m_res_")):
            return "south"
        if name.startswith("s_tx_tdata"):
            return "notch_vertical" if int(re.search(r"\[(\d+)\]", name).group(1)) < 32 else "notch_horizontal"
        if name.startswith("s_tx_"):
            return "notch_vertical"
        return "north"

    for name in sorted(layout.pins):
        if name in ("VDD", "VSS"):
            continue
        if not on_edge(name, expected_edge(name)):
            faults.append(f"pin {name} at {layout.pins[name][:2]} is not on the {expected_edge(name)} edge")

    # Macros
    macros = {name: record for name, record in layout.components.items() if classes.get(record[0]) == "BLOCK"}
    boxes = {name: footprint(master, x, y, orient, sizes) for name, (master, x, y, orient) in macros.items()}
    for name, (master, x, y, orient) in macros.items():
        box = boxes[name]
        if orient not in ORIENT_ALLOWED:
            faults.append(f"macro {name} is turned {orient}, not R0 or MY")
        if box[0] < margin - 1e-3 or box[1] < margin - 1e-3 or box[2] > side - margin + 1e-3 or box[3] > side - margin + 1e-3:
            faults.append(f"macro {name} leaves the core")
        for other, other_box in boxes.items():
            if other < name and overlaps(box, other_box):
                faults.append(f"macros {name} and {other} overlap")
        pin_x = box[0] if orient == "N" else box[2]
        facing = -1 if orient == "N" else 1
        if (facing < 0 and pin_x - PIN_EDGE_CLEARANCE < margin - 1e-3) or (facing > 0 and pin_x + PIN_EDGE_CLEARANCE > side - margin + 1e-3):
            faults.append(f"macro {name} has its pin edge against the die edge")
        for other, other_box in boxes.items():
            if other != name and overlaps((min(pin_x, pin_x + facing * PIN_EDGE_CLEARANCE), box[1],
                                           max(pin_x, pin_x + facing * PIN_EDGE_CLEARANCE), box[3]), other_box):
                faults.append(f"macro {other} blocks the pin edge of {name}")
        for pin, (px, py, _) in layout.pins.items():
            if pin in ("VDD", "VSS"):
                continue
            if box[0] - PIN_EDGE_CLEARANCE < px < box[2] + PIN_EDGE_CLEARANCE and box[1] - PIN_EDGE_CLEARANCE < py < box[3] + PIN_EDGE_CLEARANCE:
                faults.append(f"macro {name} blocks pin {pin}")

    # Utilization over the L and per region
    def region_of(x, y):
        if x >= half and y >= half:
            return None
        if y >= half:
            return "RX0"
        if x >= half:
            return "RX1"
        return "RX0" if y > x else "RX1"

    cell_area = defaultdict(float)
    macro_area = defaultdict(float)
    for name, (master, x, y, orient) in layout.components.items():
        if master not in sizes:
            continue
        width, height = sizes[master]
        region = region_of(x + width / 2, y + height / 2)
        if region is None:
            continue
        if classes.get(master) == "BLOCK":
            macro_area[region] += width * height
        elif not PHYSICAL.match(master):
            cell_area[region] += width * height
    inner = side - 2 * margin
    core_l = inner * inner - (side - margin - half) ** 2
    region_area = {"RX0": core_l / 2, "RX1": core_l / 2}
    total = sum(cell_area.values()) + sum(macro_area.values())
    print(f"check_floorplan: box {side:.2f} um, L core {core_l:.0f} um2")
    print(f"  {'region':<8} {'cells um2':>10} {'macros um2':>11} {'area um2':>9} {'use':>6} {'cells/free':>11}")
    for region in ("RX0", "RX1"):
        free = region_area[region] - macro_area[region]
        use = (cell_area[region] + macro_area[region]) / region_area[region]
        density = cell_area[region] / free
        print(f"  {region:<8} {cell_area[region]:>10.0f} {macro_area[region]:>11.0f} {region_area[region]:>9.0f} {100 * use:>5.1f}% {100 * density:>10.1f}%")
        if density > args.region_limit:
            faults.append(f"region {region} has {100 * density:.1f}% of its free area in cells, over {100 * args.region_limit:.0f}%")
    print(f"  {'L':<8} {sum(cell_area.values()):>10.0f} {sum(macro_area.values()):>11.0f} {core_l:>9.0f} {100 * total / core_l:>5.1f}%")

    # Routing layers
    for key in ("signal_layers", "clock_layers"):
        top = re.search(r"M(\d+)$", settings.get(key, ""))
        if not top or int(top.group(1)) > TOP_SIGNAL_LAYER:
            faults.append(f"{key} '{settings.get(key)}' reaches above M{TOP_SIGNAL_LAYER}")
    for layer in sorted(layout.routed_layers):
        if int(layer[1:]) > TOP_SIGNAL_LAYER:
            faults.append(f"a signal net is routed on {layer}")

    faults += check_chains(layout, args.chains, used)
    report(faults)


def report(faults):
    for fault in faults[:50]:
        print(f"check_floorplan: FAIL {fault}")
    if faults:
        sys.exit(f"check_floorplan: {len(faults)} faults")
    print("check_floorplan: pass")


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Spare flip-flops that the patch uses are traced and counted like the
# design's own. The unused ones are traced too, so that one stitched into a
# chain is seen there.
def check_chains(layout, expected, used=()):
    faults = []
    pins_of = defaultdict(dict)
    driver = {}
    for net, members in layout.nets.items():
        for inst, pin in members:
            pins_of[inst][pin] = net
            if pin in ("Y", "QN", "GCLK", "H", "L") or (inst == "PIN" and pin in layout.inputs):
                driver[net] = (inst, pin)
    readers = defaultdict(list)
    for net, members in layout.nets.items():
        for inst, pin in members:
            if (inst, pin) != driver.get(net):
                readers[net].append((inst, pin))

    def master(inst):
        return layout.components.get(inst, ("", 0, 0, ""))[0]

    def source(net, through_gates=True):
        for _ in range(64):
            if net not in driver:
                return None
            inst, pin = driver[net]
            if inst == "PIN":
                return ("port", pin)
            name = master(inst)
            if name.startswith("ICG") and through_gates:
                net = pins_of[inst].get("CLK")
            elif re.match(r"^(BUF|INV|HB|CKINVDC)", name):
                net = pins_of[inst].get("A")
            else:
                return ("inst", inst)
        return None

    scan_flops = {inst for inst, record in layout.components.items() if record[0].startswith("SDFH")}
    spare_flops = {inst for inst in scan_flops if inst.startswith(SPARE_PREFIX)}
    used_flops = spare_flops & set(used)
    unused_flops = spare_flops - used_flops
    flops = scan_flops - unused_flops

    # Scan inputs reached from a net, through buffers and inverters
    def scan_readers(net):
        found, waiting, visited = [], [net], set()
        while waiting:
            current = waiting.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in readers.get(current, []):
                if pin == "SI" and inst in scan_flops:
                    found.append(inst)
                elif pin == "A" and re.match(r"^(BUF|INV|HB|CKINVDC)", master(inst)):
                    waiting.append(pins_of[inst].get("Y"))
        return found
    domain = {}
    for flop in flops:
        clock = source(pins_of[flop].get("CLK"))
        domain[flop] = clock[1] if clock and clock[0] == "port" else None
        if domain[flop] is None:
            faults.append(f"flop {flop} has no clock port")

    on_chain = set()
    chains = 0
    for index in range(expected):
        start_net = next((net for net, members in layout.nets.items() if ("PIN", f"scan_in[{index}]") in members), None)
        end_net = next((net for net, members in layout.nets.items() if ("PIN", f"scan_out[{index}]") in members), None)
        if start_net is None or end_net is None:
            faults.append(f"chain {index}: no scan_in or scan_out port")
            continue
        end = source(end_net, through_gates=False)
        members, net, seen = [], start_net, set()
        while net is not None:
            nexts = scan_readers(net)
            if len(nexts) > 1:
                faults.append(f"chain {index} forks after {members[-1] if members else 'its input'}")
                break
            if not nexts or nexts[0] in seen:
                if nexts:
                    faults.append(f"chain {index} loops at {nexts[0]}")
                break
            seen.add(nexts[0])
            members.append(nexts[0])
            net = pins_of[nexts[0]].get("QN")
        if not members:
            faults.append(f"chain {index}: scan_in[{index}] reaches no scan flop")
            continue
        if end != ("inst", members[-1]):
            faults.append(f"chain {index}: scan_out[{index}] is not driven by the last flop {members[-1]}")
        chains += 1
        stray = [flop for flop in members if flop in unused_flops]
        if stray:
            faults.append(f"chain {index} holds the unused spare flop {stray[0]}")
        clocks = {domain.get(flop) for flop in members if flop not in unused_flops}
        wanted = "reg_clk" if index == expected - 1 else "clk"
        if clocks != {wanted}:
            faults.append(f"chain {index} holds clocks {sorted(str(c) for c in clocks)}, not {wanted} alone")
        last = members[-1]
        data = source(pins_of[last].get("D"))
        if data and ((data[0] == "port" and data[1] in ("rst_n", "reg_rst_n"))
                     or (data[0] == "inst" and domain.get(data[1], domain.get(last)) != domain.get(last))):
            faults.append(f"chain {index} ends on the synchronizer first stage {last}")
        on_chain |= set(members)
        spares = sum(1 for flop in members if flop in used_flops)
        note = f", including {spares} used spare flop{'s' if spares > 1 else ''}" if spares else ""
        print(f"  chain {index}: {len(members):5d} flops, {wanted}{note}")
    if chains != expected:
        faults.append(f"{chains} chains traced, not {expected}")
    for flop in sorted(used_flops - on_chain):
        faults.append(f"used spare flop {flop} is on no chain")
    if flops - used_flops - on_chain:
        off = sorted(flops - used_flops - on_chain)
        faults.append(f"{len(off)} scan flops are on no chain, such as {off[0]}")
    print(f"  spare flops: {len(spare_flops)}, {len(used_flops)} used and counted in the chains, "
          f"{len(unused_flops)} unused and kept out of them")
    return faults


# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# The plan lists each spare as placed by the insertion step. Every cluster
# must hold the set that the settings give, in the plan's places, with each
# input of an unused spare on a tie net of its own cluster and every output
# open; every logic cell must lie within the reach of a whole cluster.
def check_spares(layout, plan_path, settings, sizes, classes, inputs, patch=None):
    faults = []
    reach = float(settings["spare_reach"])
    wanted = sorted(settings["spare_row_flops"].split() + settings["spare_row_gates"].split())

    plan = defaultdict(dict)
    with open(plan_path) as handle:
        header = handle.readline().split()
        if header != ["cluster", "instance", "master", "x", "y", "orient"]:
            return [f"spare plan {plan_path} has the header {header}"]
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) != 6:
                return [f"spare plan {plan_path} line {number} is not understood"]
            cluster, name, master, x, y, orient = fields
            plan[cluster][name] = (master, float(x), float(y), orient)
    if not plan:
        return [f"spare plan {plan_path} lists no cluster"]

    orient_names = {"R0": "N", "MX": "FS"}
    whole, counts, area = [], defaultdict(int), 0.0
    for cluster in sorted(plan):
        cells = plan[cluster]
        if sorted(master for master, *_ in cells.values()) != wanted:
            faults.append(f"cluster {cluster} is planned with other cells than the settings give")
        missing = sorted(name for name in cells if name not in layout.components)
        if missing:
            faults.append(f"cluster {cluster} lacks {len(missing)} of its {len(cells)} cells, such as {missing[0]}")
            continue
        box = [float("inf"), float("inf"), -float("inf"), -float("inf")]
        for name, (master, x, y, orient) in cells.items():
            placed = layout.components[name]
            if placed[0] != master:
                faults.append(f"spare {name} is {placed[0]}, planned as {master}")
            if abs(placed[1] - x) > 1e-3 or abs(placed[2] - y) > 1e-3 or placed[3] != orient_names.get(orient, orient):
                faults.append(f"spare {name} moved from ({x:.3f}, {y:.3f}) {orient} to ({placed[1]:.3f}, {placed[2]:.3f}) {placed[3]}")
            width, height = sizes.get(placed[0], (0.0, 0.0))
            box = [min(box[0], placed[1]), min(box[1], placed[2]), max(box[2], placed[1] + width), max(box[3], placed[2] + height)]
            counts[placed[0]] += 1
            area += width * height
        whole.append((cluster, box))

    # Ties and open outputs
    pins_of = defaultdict(dict)
    for net, members in layout.nets.items():
        for inst, pin in members:
            pins_of[inst][pin] = net
    planned = {name for cells in plan.values() for name in cells}
    for name, (master, *_ ) in layout.components.items():
        if name.startswith(SPARE_PREFIX) and name not in planned:
            faults.append(f"spare {name} is in no cluster of the plan")
    used = used_spares(patch or {})
    for cluster, cells in plan.items():
        ties = {pins_of[name].get("L") for name, (master, *_ ) in cells.items() if master.startswith("TIELO")}
        for name, (master, *_ ) in cells.items():
            if name not in layout.components or master.startswith("TIELO") or name in used:
                continue
            connected = pins_of.get(name, {})
            for pin in sorted(inputs.get(master, set())):
                if connected.get(pin) not in ties:
                    faults.append(f"spare {name} pin {pin} is on {connected.get(pin)}, not a tie net of {cluster}")
            for pin in sorted(set(connected) - inputs.get(master, set())):
                faults.append(f"spare {name} output {pin} drives {connected[pin]}")
    faults += check_patch(layout, pins_of, patch or {}, planned, inputs)

    # Reach
    logic = [(name, x + sizes[master][0] / 2, y + sizes[master][1] / 2)
             for name, (master, x, y, _) in layout.components.items()
             if master in sizes and classes.get(master) != "BLOCK" and not name.startswith(SPARE_PREFIX)
             and not PHYSICAL.match(master) and not master.startswith("TIE")]
    worst = (0.0, None)
    bucket = max(reach, 1.0)
    grid = defaultdict(list)
    for cluster, box in whole:
        grid[(int(box[0] // bucket), int(box[1] // bucket))].append(box)
    span = int(reach // bucket) + 2
    for name, x, y in logic:
        near = float("inf")
        column, row = int(x // bucket), int(y // bucket)
        for dx in range(-span, span + 1):
            for dy in range(-span, span + 1):
                for box in grid.get((column + dx, row + dy), ()):
                    near = min(near, box_distance(x, y, box))
        if near > reach:
            near = min((box_distance(x, y, box) for _, box in whole), default=float("inf"))
        if near > worst[0]:
            worst = (near, name)
    print(f"check_floorplan: spares in {len(whole)} whole clusters of {len(plan)}, {sum(counts.values())} cells, {area:.1f} um2")
    for master in sorted(counts):
        print(f"  {master:<24} {counts[master]:5d}")
    print(f"  reach: {len(logic)} logic cells, the farthest ({worst[1]}) {worst[0]:.2f} um from a whole cluster, limit {reach:.1f} um")
    if worst[0] > reach:
        faults.append(f"logic cell {worst[1]} lies {worst[0]:.2f} um from the nearest whole cluster, over the reach of {reach:.1f} um")
    return faults


# Every pin that the patch lists must be on the table's net, and a used
# spare must have no other pin connected and no input left open.
def check_patch(layout, pins_of, patch, planned, inputs):
    faults = []
    listed = defaultdict(set)
    for (name, pin), (cell, net) in sorted(patch.items()):
        listed[name].add(pin)
        if name not in layout.components:
            faults.append(f"the patch names {name}, which the layout lacks")
            continue
        if layout.components[name][0] != cell:
            faults.append(f"{name} is {layout.components[name][0]}, the patch gives {cell}")
        if name.startswith(SPARE_PREFIX) and name not in planned:
            faults.append(f"the patch uses {name}, which is in no cluster of the plan")
        found = pins_of.get(name, {}).get(pin)
        if found != net:
            faults.append(f"{name} pin {pin} is on {found or 'no net'}, not {net} as the patch gives")
    for name in sorted(used_spares(patch)):
        if name not in layout.components:
            continue
        connected = pins_of.get(name, {})
        for pin in sorted(set(connected) - listed[name]):
            faults.append(f"used spare {name} pin {pin} is on {connected[pin]}, which the patch does not list")
        for pin in sorted(inputs.get(layout.components[name][0], set()) - listed[name] - set(connected)):
            faults.append(f"used spare {name} input {pin} is open")
    if patch:
        print(f"check_floorplan: patch of {len(patch)} pins, {len(used_spares(patch))} spares used")
    return faults


def box_distance(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return (dx * dx + dy * dy) ** 0.5



if __name__ == "__main__":
    main()
