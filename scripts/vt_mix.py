#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# vt_mix.py : threshold voltage mix of a netlist or layout
# ---------------------------------------------------------------------------
"""Count the ASAP7 cells of each threshold voltage in a Verilog netlist or a DEF.

Fill, tap and decap cells and the SRAM macros are left out of the count. With
--check the script fails when SLVT is over its share or RVT under its own,
or when a flip-flop, clock gate, clock tree buffer or spare cell is not RVT.
The shares count spare cells (spare_*) as the sign-off does, and are printed
without them as well. With --report, a DEF, the cell LEFs and a leakage
table from the layout tool, it writes the full report: cells, area and
leakage by flavour, cell class and region.
"""

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict

FLAVOURS = ("RVT", "LVT", "SLVT")
FLAVOUR_OF = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLIP_FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|cts)_", re.IGNORECASE)
SPARE = re.compile(r"^spare_")
SPARE_NAME = re.compile(r"^spare_c(\d{3})_([a-z0-9]+)_\d+$")
SLVT_MAX = 28.0
RVT_MIN = 30.0

CLASSES = ("flip-flops", "clock gates", "clock tree", "spare", "logic")
REGIONS = ("RX0", "RX1", "shared", "spares")


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def plain(name):
    return name.replace("\\", "")


def is_spare(name):
    return bool(SPARE.match(plain(name)))


def statements(handle):
    """Yield the statements of a DEF section, from its first line to END."""
    text = ""
    for line in handle:
        if line.startswith("END "):
            return
        text += line
        if text.rstrip().endswith(";"):
            yield text.split()
            text = ""


class Layout:
    def __init__(self, path, with_nets):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.nets = []
        with open(path) as handle:
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    self.die = [value / self.units for value in values[:4]]
                elif line.startswith("COMPONENTS"):
                    self.read_components(handle)
                    if not with_nets:
                        break
                elif line.startswith("NETS") and with_nets:
                    self.read_nets(handle)
                elif line.startswith("END DESIGN"):
                    break
        if with_nets and not self.nets:
            sys.exit(f"vt_mix: no NETS section in {path}")

    def read_components(self, handle):
        for fields in statements(handle):
            if fields[0] != "-":
                continue
            name, master = fields[1], fields[2]
            place = None
            for keyword in ("PLACED", "FIXED", "COVER"):
                if keyword in fields:
                    at = fields.index(keyword)
                    place = (float(fields[at + 2]) / self.units, float(fields[at + 3]) / self.units)
            self.components[name] = (master, place)

    def read_nets(self, handle):
        # Only the connections before the first '+' are kept; the routing of
        # a net can run to thousands of lines, which are skipped unread.
        header, skipping = "", False
        for line in handle:
            if line.startswith("END NETS"):
                return
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            header += line
            if "+" in line or line.rstrip().endswith(";"):
                done = line.rstrip().endswith(";")
                head = header.split("+", 1)[0]
                pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                if pairs:
                    self.nets.append((pairs, "USE CLOCK" in " ".join(header.split())))
                header, skipping = "", not done


def masters_of_def(path):
    for name, (master, _) in Layout(path, False).components.items():
        yield name, master


def masters_of_verilog(path):
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) != "module":
                yield match.group(2).lstrip("\\"), match.group(1)


def read_lefs(paths):
    """Size and output pins of every macro in the LEFs."""
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    name = fields[1]
                    masters[name] = {"size": (0.0, 0.0), "outputs": set()}
                elif name and fields[0] == "END" and fields[1:] == [name]:
                    name = None
                elif name and fields[0] == "SIZE":
                    masters[name]["size"] = (float(fields[1]), float(fields[3]))
                elif name and fields[0] == "PIN":
                    pin = fields[1]
                elif name and pin and fields[0] == "DIRECTION" and fields[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif name and pin and fields[0] == "END" and fields[1:] == [pin]:
                    pin = None
    return masters


def read_leakage(path):
    """Leakage in W of each instance at each corner, and the corners' libraries."""
    libraries = defaultdict(list)
    inputs = {}
    leakage = {}
    corners = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "# library":
                libraries[fields[1]].append(fields[2])
            elif fields[0] == "# read":
                inputs[fields[1]] = fields[2]
            elif fields[0] == "instance":
                corners = [field.removeprefix("leakage_w_") for field in fields[2:]]
            elif corners and len(fields) == 2 + len(corners):
                try:
                    leakage[fields[0]] = dict(zip(corners, (float(value) for value in fields[2:])))
                except ValueError:
                    sys.exit(f"vt_mix: {path}:{number}: unreadable leakage: {line.strip()}")
            else:
                sys.exit(f"vt_mix: {path}:{number}: unparsed line: {line.strip()}")
    if not corners or not leakage:
        sys.exit(f"vt_mix: no leakage in {path}")
    for corner in corners:
        if not libraries[corner]:
            sys.exit(f"vt_mix: no libraries of corner {corner} in {path}")
    for kind in ("database", "parasitics"):
        if kind not in inputs:
            sys.exit(f"vt_mix: {path} names no {kind}")
    return corners, libraries, inputs, leakage


def spare_kinds(names):
    """Count of spare cells of each kind, and the clusters they lie in."""
    kinds = Counter()
    clusters = set()
    for name in names:
        match = SPARE_NAME.match(plain(name))
        if match:
            clusters.add(match.group(1))
            kinds[match.group(2)] += 1
        else:
            kinds["misnamed"] += 1
    return kinds, clusters


def liberty_conditions(paths):
    """Nominal voltage and temperature that every cell library of a corner gives."""
    found = set()
    for path in paths:
        if "fakeram" in path:
            continue
        opener = gzip.open if path.endswith(".gz") else open
        values = {}
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*(nom_voltage|nom_temperature)\s*:\s*([-\d.]+)", line)
                if match:
                    values[match.group(1)] = float(match.group(2))
                if len(values) == 2 or re.match(r"\s*cell\s*\(", line):
                    break
        if len(values) != 2:
            sys.exit(f"vt_mix: no nom_voltage or nom_temperature in {path}")
        found.add((values["nom_voltage"], values["nom_temperature"]))
    if len(found) != 1:
        sys.exit(f"vt_mix: the libraries of one corner disagree on their conditions: {sorted(found)}")
    return found.pop()


# ---------------------------------------------------------------------------
# Cell class and region
# ---------------------------------------------------------------------------
def cell_class(name, master, clock_drivers=()):
    if is_spare(name):
        return "spare"
    if FLIP_FLOP.match(master):
        return "flip-flops"
    if CLOCK_GATE.match(master):
        return "clock gates"
    if CLOCK_TREE.match(name) or name in clock_drivers:
        return "clock tree"
    return "logic"


def clock_drivers(layout, masters):
    """Cells that drive a net of the clock network."""
    found = set()
    for pairs, clock in layout.nets:
        if not clock:
            continue
        for instance, pin in pairs:
            if instance != "PIN" and pin in masters[layout.components[instance][0]]["outputs"]:
                found.add(instance)
    return found


def owner_by_name(name):
    name = plain(name)
    if name.startswith("gen_branch[0]."):
        return "RX0"
    if name.startswith("gen_branch[1]."):
        return "RX1"
    return "shared"


def regions(layout, masters):
    """Region of every cell: the owner that its instance name or its fan-out gives.

    Synthesis keeps the hierarchy in the names of registers, clock gates,
    macros and the cells inside the wrappers, but not in the names of the
    logic between them, nor of the buffers that the layout adds. Such a cell
    belongs to a branch when its output reaches that branch's registers
    alone, and is shared when it reaches both branches, a shared unit or a
    port. Spare cells are a region of their own, and a cell that drives a
    spare is judged by its other sinks.
    """
    named = {}
    for name, (master, _) in layout.components.items():
        if is_spare(name):
            named[name] = "spares"
        elif "." in plain(name) or FLIP_FLOP.match(master) or CLOCK_GATE.match(master) or not CELL.match(master):
            named[name] = owner_by_name(name)

    fanout = defaultdict(list)
    for pairs, _ in layout.nets:
        drivers, sinks = [], []
        for instance, pin in pairs:
            if instance == "PIN":
                sinks.append(None)
                continue
            master = layout.components.get(instance, (None,))[0]
            if master not in masters:
                sys.exit(f"vt_mix: no LEF for {master} of {instance}")
            if pin in masters[master]["outputs"]:
                drivers.append(instance)
            elif not is_spare(instance):
                sinks.append(instance)
        for driver in drivers:
            fanout[driver].extend(sinks)

    reached = {}
    for start in layout.components:
        if start in named or start in reached:
            continue
        stack = [(start, iter(fanout[start]))]
        reached[start] = set()
        while stack:
            cell, pending = stack[-1]
            sink = next(pending, "")
            if sink == "":
                stack.pop()
                if stack:
                    reached[stack[-1][0]] |= reached[cell]
            elif sink is None:
                reached[cell].add("shared")
            elif sink in named:
                reached[cell].add(named[sink])
            elif sink in reached:
                reached[cell] |= reached[sink]
            else:
                reached[sink] = set()
                stack.append((sink, iter(fanout[sink])))

    result = dict(named)
    for cell, owners in reached.items():
        result[cell] = owners.pop() if owners in ({"RX0"}, {"RX1"}) else "shared"
    return result


def half_of(layout, x, y):
    """Half of the L that holds a point: the floorplan splits it on the diagonal."""
    half = (layout.die[2] - layout.die[0]) / 2
    if x >= half and y >= half:
        return "notch"
    if y >= half:
        return "RX0"
    if x >= half:
        return "RX1"
    return "RX0" if y > x else "RX1"


# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------
def limit_faults(counts, total, off_rvt, spares_off_rvt):
    share = {flavour: 100.0 * counts[flavour] / total for flavour in FLAVOURS}
    faults = []
    if share["SLVT"] > SLVT_MAX:
        faults.append(f"SLVT {share['SLVT']:.1f}% over {SLVT_MAX:.0f}%")
    if share["RVT"] < RVT_MIN:
        faults.append(f"RVT {share['RVT']:.1f}% under {RVT_MIN:.0f}%")
    if off_rvt:
        faults.append(f"{len(off_rvt)} flip-flops, clock gates or clock buffers not RVT, such as {off_rvt[0]}")
    if spares_off_rvt:
        faults.append(f"{len(spares_off_rvt)} spare cells not RVT, such as {spares_off_rvt[0]}")
    return share, faults


def shares_without(counts, spares):
    """Flavour shares of the cells that are not spares, and their count."""
    rest = {flavour: counts[flavour] - spares[flavour] for flavour in FLAVOURS + ("SRAM",)}
    total = sum(rest.values())
    return {flavour: 100.0 * rest[flavour] / (total or 1) for flavour in FLAVOURS}, total


# ---------------------------------------------------------------------------
# Stage summary
# ---------------------------------------------------------------------------
def stage_summary(args):
    reader = masters_of_def if args.design.endswith(".def") else masters_of_verilog
    counts = Counter()
    classes = Counter()
    spares = Counter()
    off_rvt = []
    spares_off_rvt = []
    physical = macros = 0
    for name, master in reader(args.design):
        match = CELL.match(master)
        if not match:
            macros += 1
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        flavour = FLAVOUR_OF[match.group(1)]
        counts[flavour] += 1
        kind = cell_class(name, master)
        classes[kind, flavour] += 1
        if kind == "spare":
            spares[flavour] += 1
            if flavour != "RVT":
                spares_off_rvt.append(f"{plain(name)} ({master})")
        elif kind != "logic" and flavour != "RVT":
            off_rvt.append(f"{plain(name)} ({master})")

    total = sum(counts.values())
    if not total:
        sys.exit(f"vt_mix: no standard cell in {args.design}")
    share, faults = limit_faults(counts, total, off_rvt, spares_off_rvt)
    rest_share, rest_total = shares_without(counts, spares)

    label = f" {args.stage}" if args.stage else ""
    print(f"vt_mix{label}: {args.design}")
    print(f"  {'flavour':<11} {'cells':>8} {'share':>8}")
    for flavour in FLAVOURS + ("SRAM",):
        if counts[flavour] or flavour != "SRAM":
            print(f"  {flavour:<11} {counts[flavour]:>8} {100.0 * counts[flavour] / total:>7.1f}%")
    print(f"  {'total':<11} {total:>8}   ({physical} fill and tap cells and {macros} "
          f"{'macro' if macros == 1 else 'macros'} not counted)")
    print(f"  without spares: {', '.join(f'{flavour} {rest_share[flavour]:.1f}%' for flavour in FLAVOURS)} "
          f"of {rest_total} cells ({sum(spares.values())} spare cells left out)")
    for kind in CLASSES[:4]:
        line = ", ".join(f"{flavour} {classes[kind, flavour]}" for flavour in FLAVOURS
                         if classes[kind, flavour] or flavour == "RVT")
        print(f"  {kind:<11} {line}")
    print(f"  limits: {'; '.join(faults) if faults else 'met'} "
          f"(SLVT at most {SLVT_MAX:.0f}%, RVT at least {RVT_MIN:.0f}%)")
    return faults


# ---------------------------------------------------------------------------
# Full report of a layout
# ---------------------------------------------------------------------------
def full_report(args):
    masters = read_lefs(args.lef)
    layout = Layout(args.design, True)
    corners, libraries, inputs, leakage = read_leakage(args.leakage)
    conditions = {corner: liberty_conditions(libraries[corner]) for corner in corners}
    owners = regions(layout, masters)
    on_clock = clock_drivers(layout, masters)

    cells = Counter()
    area = defaultdict(float)
    power = defaultdict(float)
    placed = Counter()
    off_rvt = []
    spares_off_rvt = []
    spare_names = []
    physical = Counter()
    macro_power = defaultdict(float)
    macros = 0
    for name, (master, place) in layout.components.items():
        if master not in masters:
            sys.exit(f"vt_mix: no LEF for {master} of {plain(name)}")
        match = CELL.match(master)
        if match and PHYSICAL.match(master):
            physical[{"T": "tap", "F": "fill", "D": "decap"}[master[0]]] += 1
            continue
        row = leakage.get(plain(name))
        if row is None:
            sys.exit(f"vt_mix: no leakage for {plain(name)} ({master}) in {args.leakage}")
        if not match:
            macros += 1
            for corner in corners:
                macro_power[corner] += row[corner]
            continue
        if place is None:
            sys.exit(f"vt_mix: {plain(name)} is not placed")
        flavour = FLAVOUR_OF[match.group(1)]
        kind = cell_class(name, master, on_clock)
        region = owners[name]
        width, height = masters[master]["size"]
        half = half_of(layout, place[0] + width / 2, place[1] + height / 2)
        for key in (flavour, (kind, flavour), (region, flavour), ("all",)):
            cells[key] += 1
            area[key] += width * height
            for corner in corners:
                power[key, corner] += row[corner]
        placed[region, half] += 1
        if kind == "spare":
            spare_names.append(name)
            if flavour != "RVT":
                spares_off_rvt.append(f"{plain(name)} ({master})")
        elif kind != "logic" and flavour != "RVT":
            off_rvt.append(f"{plain(name)} ({master})")

    total = cells["all",]
    if not total:
        sys.exit(f"vt_mix: no standard cell in {args.design}")
    extra = set(leakage) - {plain(name) for name in layout.components}
    if extra:
        sys.exit(f"vt_mix: {len(extra)} instances of the leakage table are not in the layout, such as {min(extra)}")
    share, faults = limit_faults(cells, total, off_rvt, spares_off_rvt)
    rest_share, rest_total = shares_without(cells, Counter({flavour: cells["spare", flavour] for flavour in FLAVOURS}))

    def corner_label(corner):
        voltage, temperature = conditions[corner]
        return f"{corner.upper()} ({voltage:.2f} V, {temperature:.0f} C)"

    lines = []
    out = lines.append
    uw = 1e6
    main = corners[0]

    out("Threshold voltage mix of the final layout")
    out("=" * 41)
    out("")
    out(f"Layout        {args.design}")
    out(f"LEFs          {', '.join(path.rsplit('/', 1)[-1] for path in args.lef)}")
    out(f"Leakage       {args.leakage}, per instance, from a power analysis of")
    out(f"              {inputs['database']} and {inputs['parasitics']}")
    for corner in corners:
        cell_libraries = [path for path in libraries[corner] if "fakeram" not in path]
        out(f"Corner        {corner_label(corner)}, the nominal conditions of its {len(cell_libraries)} cell libraries")
    out("              The leakage of a cell depends on the state of its inputs. No activity file was")
    out("              read, so the states follow the tool's default activity.")
    out(f"Not counted   {sum(physical.values())} physical-only cells "
        f"({', '.join(f'{count} {kind}' for kind, count in sorted(physical.items()))}), "
        "which have no Liberty model")
    out(f"              and no leakage, and {macros} SRAM macros, which leak "
        f"{' and '.join(f'{macro_power[corner] * uw:.1f} uW at {corner.upper()}' for corner in corners)}")
    out("              by their typical view, the only one they have")
    out("")

    out("1 Cells by threshold voltage")
    out("-" * 28)
    out("")
    out("Shares are of the standard cells. The limits count cells.")
    out("")
    heading = f"{'flavour':<10} {'cells':>7} {'share':>7} {'area um2':>10} {'share':>7}"
    for corner in corners:
        heading += f" {'leak ' + corner.upper() + ' uW':>13} {'share':>7}"
    out(heading)
    for flavour in FLAVOURS + ("SRAM",):
        if flavour == "SRAM" and not cells[flavour]:
            continue
        line = (f"{flavour:<10} {cells[flavour]:>7} {share.get(flavour, 100.0 * cells[flavour] / total):>6.1f}% "
                f"{area[flavour]:>10.1f} {100 * area[flavour] / area['all',]:>6.1f}%")
        for corner in corners:
            line += f" {power[flavour, corner] * uw:>13.2f} {100 * power[flavour, corner] / power[('all',), corner]:>6.1f}%"
        out(line)
    line = f"{'total':<10} {total:>7} {100:>6.1f}% {area['all',]:>10.1f} {100:>6.1f}%"
    for corner in corners:
        line += f" {power[('all',), corner] * uw:>13.2f} {100:>6.1f}%"
    out(line)
    out("")

    out("2 Cells by class")
    out("-" * 16)
    out("")
    out("The clock tree holds every cell that drives a clock net, but for the clock gates.")
    out(f"Leakage at {main.upper()}.")
    out("")
    out(f"{'class':<12} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'cells':>7} {'area um2':>10} {'leak uW':>9}")
    for kind in CLASSES:
        counts = [cells[kind, flavour] for flavour in FLAVOURS]
        kind_area = sum(area[kind, flavour] for flavour in FLAVOURS)
        kind_power = sum(power[(kind, flavour), main] for flavour in FLAVOURS)
        out(f"{kind:<12} {counts[0]:>7} {counts[1]:>7} {counts[2]:>7} {sum(counts):>7} "
            f"{kind_area:>10.1f} {kind_power * uw:>9.2f}")
    out("")
    if spare_names:
        kinds, clusters = spare_kinds(spare_names)
        out(f"The {len(spare_names)} spare cells (spare_*) lie in {len(clusters)} clusters and are a class of their own,")
        out("apart from the design's flip-flops and logic. They must be RVT. By flavour and corner:")
        out("")
        heading = f"{'spare':<12} {'cells':>7} {'area um2':>10}"
        for corner in corners:
            heading += f" {'leak ' + corner.upper() + ' uW':>13}"
        out(heading)
        for flavour in FLAVOURS:
            line = f"{flavour:<12} {cells['spare', flavour]:>7} {area['spare', flavour]:>10.1f}"
            for corner in corners:
                line += f" {power[('spare', flavour), corner] * uw:>13.3f}"
            out(line)
        out("")
        out(f"Kinds: {', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))}.")
    else:
        out("The layout holds no spare cells.")
    out("")

    out("3 Cells by region")
    out("-" * 17)
    out("")
    out("A cell belongs to the unit that its instance name gives. Where synthesis or the layout")
    out("left no unit in the name, a cell belongs to a branch if its output reaches registers of")
    out("that branch alone, and is shared otherwise. The last columns count where the cells are")
    out("placed, in the halves of the L on either side of the diagonal. Spare cells belong to no")
    out(f"unit and are counted apart. Leakage at {main.upper()}.")
    out("")
    out(f"{'region':<8} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'cells':>7} {'SLVT %':>7} {'area um2':>10} "
        f"{'leak uW':>9} {'in RX0':>7} {'in RX1':>7}")
    for region in REGIONS:
        counts = [cells[region, flavour] for flavour in FLAVOURS]
        region_cells = sum(counts) or 1
        region_area = sum(area[region, flavour] for flavour in FLAVOURS)
        region_power = sum(power[(region, flavour), main] for flavour in FLAVOURS)
        out(f"{region:<8} {counts[0]:>7} {counts[1]:>7} {counts[2]:>7} {sum(counts):>7} "
            f"{100 * counts[2] / region_cells:>6.1f}% {region_area:>10.1f} {region_power * uw:>9.2f} "
            f"{placed[region, 'RX0']:>7} {placed[region, 'RX1']:>7}")
    stray = sum(count for (region, half), count in placed.items() if half == "notch")
    if stray:
        out(f"{stray} cells are placed in the notch, in neither half.")
    out("")

    out("4 Limits")
    out("-" * 8)
    out("")
    clocked = [cells[kind, flavour] for kind in CLASSES[:3] for flavour in FLAVOURS]
    clocked_rvt = sum(cells[kind, "RVT"] for kind in CLASSES[:3])
    out(f"{'limit':<46} {'value':>11} {'result':>7}")
    out(f"{'SLVT cells, at most ' + format(SLVT_MAX, '.0f') + '%':<46} {share['SLVT']:>10.1f}% "
        f"{'met' if share['SLVT'] <= SLVT_MAX else 'missed':>7}")
    out(f"{'RVT cells, at least ' + format(RVT_MIN, '.0f') + '%':<46} {share['RVT']:>10.1f}% "
        f"{'met' if share['RVT'] >= RVT_MIN else 'missed':>7}")
    out(f"{'flip-flops, clock gates and clock tree on RVT':<46} {str(clocked_rvt) + '/' + str(sum(clocked)):>11} "
        f"{'met' if not off_rvt else 'missed':>7}")
    spare_count = sum(cells["spare", flavour] for flavour in FLAVOURS)
    out(f"{'spare cells on RVT':<46} {str(cells['spare', 'RVT']) + '/' + str(spare_count):>11} "
        f"{'met' if not spares_off_rvt else 'missed':>7}")
    out("")
    out(f"The shares count every cell, spares included, as the sign-off does. Without the {spare_count}")
    out(f"spare cells they are {', '.join(f'{flavour} {rest_share[flavour]:.1f}%' for flavour in FLAVOURS)} "
        f"of {rest_total} cells.")
    out("")
    out(f"Result: {'; '.join(faults) if faults else 'every limit met'}")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or layout (.def)")
    parser.add_argument("--stage", default="", help="label of the summary")
    parser.add_argument("--check", action="store_true", help="fail outside the limits")
    parser.add_argument("--report", help="full report to write, from a DEF")
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF, for --report")
    parser.add_argument("--leakage", help="leakage table of the layout tool, for --report")
    args = parser.parse_args()

    if args.report:
        if not args.design.endswith(".def") or not args.lef or not args.leakage:
            parser.error("--report needs a DEF, --lef and --leakage")
        faults = full_report(args)
    else:
        faults = stage_summary(args)
    if args.check and faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
