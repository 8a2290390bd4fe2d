#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# leakage_report.py : where the leakage of a layout is, and what slack it has
# ---------------------------------------------------------------------------
"""Report the standard-cell leakage of a layout by threshold voltage, unit and
cell class, and bin the cells of each flavour by their worst setup slack in
each mode.

Inputs are the DEF, the cell and macro LEFs, the leakage table of the layout
tool (flow/leakage.tcl, per instance and corner) and one slack table per
mode (flow/cell_slack.tcl, per instance). The script fails on a table that
it cannot read whole, on an instance that one table has and another lacks,
and on a mode or corner that is missing.

Units follow the RTL hierarchy. Registers, clock gates and the cells inside
the wrappers keep their unit in their instance name. Logic that synthesis
flattened and the cells that the layout added carry no unit in their names:
such a cell belongs to the unit whose registers its output reaches, or to
"several units" when it reaches the registers of more than one unit.

Spare cells (spare_*) are a unit and a class of their own, "spares". They
have no timed path, so the slack tables count them on a line of their own,
in no slack bin, and they need no row in the slack tables.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

import vt_mix
from vt_mix import CELL, FLAVOURS, FLAVOUR_OF, FLIP_FLOP, CLOCK_GATE, PHYSICAL, is_spare, plain

# Unit of an instance name prefix, in the order of the RTL hierarchy
UNITS = (
    (r"u_delay\.", "delay"),
    (r"u_basis_gen\.", "basis generator"),
    (r"u_basis_power\.", "basis power"),
    (r"u_bank\.", "basis bank"),
    (r"gen_branch\[\d+\]\.gen_lane\[\d+\]\.", "lanes"),
    (r"gen_branch\[\d+\]\.u_sum\.", "sum"),
    (r"gen_branch\[\d+\]\.u_nlms\.", "NLMS"),
    (r"gen_branch\[\d+\]\.u_spectrum\.", "spectrum"),
    (r"gen_branch\[\d+\]\.u_selector\.", "selector"),
    (r"gen_branch\[\d+\]\.u_monitor\.", "monitor"),
    (r"u_slot\.", "slot and residual queue"),
    (r"u_regs\.", "registers"),
    (r"u_reg_cdc\.|u_rst_sync\.|u_reg_rst_sync\.", "crossing and resets"),
)
UNIT_ORDER = [unit for _, unit in UNITS] + ["top", "several units", "ports only", "spares", "none"]

CLASSES = ("flip-flops", "clock tree and gates", "logic", "hold buffers", "other buffers", "spares")
ADDED_BUFFER = re.compile(r"^(rebuffer|input|output|load_slew|split|wire|max_cap|max_length)\d")
BUFFER = re.compile(r"^(BUF|HB)")

# Bins of worst setup slack, in ps: (label, low, high)
BINS = (("under 10", -1e30, 10), ("10 to 25", 10, 25), ("25 to 50", 25, 50),
        ("50 to 100", 50, 100), ("over 100", 100, 1e30))


def unit_by_name(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def units(layout, masters):
    """Unit of every cell: by its name, or by the registers its output reaches."""
    named = {}
    for name, (master, _) in layout.components.items():
        text = plain(name)
        unit = unit_by_name(text)
        if is_spare(name):
            named[name] = "spares"
        elif unit:
            named[name] = unit
        elif FLIP_FLOP.match(master) or CLOCK_GATE.match(master) or not CELL.match(master):
            named[name] = "top"

    fanout = defaultdict(list)
    for pairs, _ in layout.nets:
        drivers, sinks = [], []
        for instance, pin in pairs:
            if instance == "PIN":
                sinks.append(None)
                continue
            master = layout.components.get(instance, (None,))[0]
            if master not in masters:
                sys.exit(f"leakage_report: no LEF for {master} of {instance}")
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
                reached[cell].add("ports only")
            elif sink in named:
                reached[cell].add(named[sink])
            elif sink in reached:
                reached[cell] |= reached[sink]
            else:
                reached[sink] = set()
                stack.append((sink, iter(fanout[sink])))

    result = dict(named)
    for cell, owners in reached.items():
        inside = owners - {"ports only"}
        if len(inside) == 1:
            result[cell] = inside.pop()
        elif inside:
            result[cell] = "several units"
        else:
            result[cell] = "ports only" if owners else "none"
    return result


def read_slack(path):
    """Worst setup slack of each instance in one mode, and the mode and corner."""
    header = {}
    slack = {}
    columns = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0].startswith("# "):
                header[fields[0][2:]] = fields[1:]
            elif fields[0] == "instance":
                columns = fields
            elif columns and len(fields) == len(columns):
                row = dict(zip(columns, fields))
                try:
                    slack[row["instance"]] = None if row["setup_ps"] == "none" else float(row["setup_ps"])
                except ValueError:
                    sys.exit(f"leakage_report: {path}:{number}: unreadable slack: {line.strip()}")
            else:
                sys.exit(f"leakage_report: {path}:{number}: unparsed line: {line.strip()}")
    for key in ("mode", "corner"):
        if key not in header:
            sys.exit(f"leakage_report: {path} names no {key}")
    if not slack:
        sys.exit(f"leakage_report: no slack in {path}")
    return header["mode"][0], header["corner"][0], slack


def cell_class(name, master, on_clock):
    text = plain(name)
    if is_spare(name):
        return "spares"
    if FLIP_FLOP.match(master):
        return "flip-flops"
    if CLOCK_GATE.match(master) or vt_mix.CLOCK_TREE.match(text) or name in on_clock:
        return "clock tree and gates"
    if text.startswith("hold") and BUFFER.match(master):
        return "hold buffers"
    if BUFFER.match(master) or (ADDED_BUFFER.match(text) and master.startswith(("BUF", "INV", "HB"))):
        return "other buffers"
    return "logic"


def slack_bin(value):
    if value is None:
        return "no path"
    for label, low, high in BINS:
        if low <= value < high:
            return label
    raise ValueError(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="layout (.def)")
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF")
    parser.add_argument("--leakage", required=True, help="leakage table of the layout tool")
    parser.add_argument("--slack", action="append", default=[], help="slack table of one mode")
    parser.add_argument("--corner", default="ss", help="corner of the leakage figures")
    parser.add_argument("--title", default="Leakage of the final layout")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--cells", help="table of every cell to write: unit, class, slack, leakage")
    args = parser.parse_args()

    masters = vt_mix.read_lefs(args.lef)
    layout = vt_mix.Layout(args.design, True)
    corners, libraries, inputs, leakage = vt_mix.read_leakage(args.leakage)
    if args.corner not in corners:
        sys.exit(f"leakage_report: no corner {args.corner} in {args.leakage}")
    other = [corner for corner in corners if corner != args.corner]
    modes = []
    slacks = {}
    for path in args.slack:
        mode, corner, table = read_slack(path)
        if mode in slacks:
            sys.exit(f"leakage_report: two slack tables of mode {mode}")
        modes.append((mode, corner))
        slacks[mode] = table
    if not modes:
        sys.exit("leakage_report: no slack table")
    on_clock = vt_mix.clock_drivers(layout, masters)
    owner = units(layout, masters)

    cells = []
    for name, (master, _) in layout.components.items():
        if master not in masters:
            sys.exit(f"leakage_report: no LEF for {master} of {plain(name)}")
        match = CELL.match(master)
        if not match or PHYSICAL.match(master):
            continue
        text = plain(name)
        cell_leakage = leakage.get(text)
        if cell_leakage is None:
            sys.exit(f"leakage_report: no leakage for {text} ({master})")
        row = {"name": text, "master": master, "flavour": FLAVOUR_OF[match.group(1)],
               "unit": owner[name], "class": cell_class(name, master, on_clock), "spare": is_spare(name),
               "leak": {corner: cell_leakage[corner] for corner in corners}}
        for mode, _ in modes:
            if text not in slacks[mode] and not row["spare"]:
                sys.exit(f"leakage_report: no {mode} slack for {text}")
            row[mode] = slacks[mode].get(text)
        cells.append(row)
    spares = [cell for cell in cells if cell["spare"]]
    known = {cell["name"] for cell in cells}
    known |= {plain(name) for name, (master, _) in layout.components.items() if not CELL.match(master)}
    for mode, _ in modes:
        extra = set(slacks[mode]) - known
        if extra:
            sys.exit(f"leakage_report: {len(extra)} cells of the {mode} table are not in the layout, "
                     f"such as {min(extra)}")

    uw = 1e6
    main_corner = args.corner
    lines = []
    out = lines.append

    total = defaultdict(float)
    for cell in cells:
        for corner in corners:
            total[corner] += cell["leak"][corner]

    out(args.title)
    out("=" * len(args.title))
    out("")
    out(f"Layout       {args.design}")
    out(f"Leakage      {args.leakage}, from {inputs['database']} and {inputs['parasitics']}")
    for mode, corner in modes:
        out(f"Slack        {mode} mode at {corner.upper()}, setup, the least at any pin of the cell")
    out(f"Standard cells {len(cells)}; fill, tap and SRAM macros are not counted.")
    out(f"Spare cells  {len(spares)}, on a line 'spares' of their own in every table. They are")
    out("             unconstrained, so no slack bin holds them.")
    out(f"Leakage in uW at {main_corner.upper()}" + (f", with {', '.join(c.upper() for c in other)} beside it" if other else "") + ".")
    out("")

    def by(key_of, keys, title, label):
        out(title)
        out("-" * len(title))
        out("")
        heading = f"{label:<24}"
        for flavour in FLAVOURS:
            heading += f" {flavour + ' n':>8} {flavour + ' uW':>9}"
        heading += f" {'cells':>7} {'uW':>8} {'share':>6}"
        for corner in other:
            heading += f" {corner.upper() + ' uW':>8}"
        out(heading)
        count = Counter()
        power = defaultdict(float)
        for cell in cells:
            key = key_of(cell)
            count[key, cell["flavour"]] += 1
            for corner in corners:
                power[key, cell["flavour"], corner] += cell["leak"][corner]
        for key in keys:
            n = sum(count[key, flavour] for flavour in FLAVOURS)
            if not n:
                continue
            line = f"{key:<24}"
            for flavour in FLAVOURS:
                line += f" {count[key, flavour]:>8} {power[key, flavour, main_corner] * uw:>9.2f}"
            key_power = sum(power[key, flavour, main_corner] for flavour in FLAVOURS)
            line += f" {n:>7} {key_power * uw:>8.2f} {100 * key_power / total[main_corner]:>5.1f}%"
            for corner in other:
                line += f" {sum(power[key, flavour, corner] for flavour in FLAVOURS) * uw:>8.2f}"
            out(line)
        line = f"{'total':<24}"
        for flavour in FLAVOURS:
            n = sum(1 for cell in cells if cell["flavour"] == flavour)
            p = sum(cell["leak"][main_corner] for cell in cells if cell["flavour"] == flavour)
            line += f" {n:>8} {p * uw:>9.2f}"
        line += f" {len(cells):>7} {total[main_corner] * uw:>8.2f} {100:>5.1f}%"
        for corner in other:
            line += f" {total[corner] * uw:>8.2f}"
        out(line)
        out("")
        missing = set(key_of(cell) for cell in cells) - set(keys)
        if missing:
            sys.exit(f"leakage_report: keys left out of a table: {sorted(missing)}")

    by(lambda cell: cell["unit"], UNIT_ORDER, "1 Leakage by unit", "unit")
    out("A unit holds the cells that its instance names give, and the unnamed cells whose output")
    out("reaches its registers alone. 'several units' holds unnamed cells that reach the registers")
    out("of more than one unit; 'ports only' those that reach output ports and no register.")
    out("'spares' holds the spare cells, which belong to no unit.")
    out("")
    by(lambda cell: cell["class"], CLASSES, "2 Leakage by cell class", "class")
    out("The clock tree holds every cell that drives a clock net, and the clock gates. Hold")
    out("buffers are those that hold repair inserted (named hold*); other buffers are the rest")
    out("of the buffers and delay cells, and the inverters that repair inserted in pairs. Spares")
    out("are the spare cells, the spare flip-flops among them, apart from the design's cells.")
    out("")

    section = 3
    bin_labels = [label for label, _, _ in BINS] + ["no path", "spares"]
    for mode, corner in modes:
        title = f"{section} SLVT and LVT cells by worst setup slack, {mode} mode at {corner.upper()}"
        section += 1
        out(title)
        out("-" * len(title))
        out("")
        heading = f"{'slack ps':<12}"
        for flavour in FLAVOURS:
            heading += f" {flavour + ' n':>8} {flavour + ' uW':>9}"
        out(heading)
        count = Counter()
        power = defaultdict(float)
        for cell in cells:
            key = "spares" if cell["spare"] else slack_bin(cell[mode])
            count[key, cell["flavour"]] += 1
            power[key, cell["flavour"]] += cell["leak"][main_corner]
        for label in bin_labels:
            line = f"{label:<12}"
            for flavour in FLAVOURS:
                line += f" {count[label, flavour]:>8} {power[label, flavour] * uw:>9.2f}"
            out(line)
        out("")
        timed = sum(1 for cell in spares if cell[mode] is not None)
        if timed:
            out(f"{timed} spare cells have a timed path in {mode} mode, and are still counted as spares.")
            out("")
    if len(modes) > 1:
        title = f"{section} SLVT and LVT cells by the worse of the modes' setup slack"
        section += 1
        out(title)
        out("-" * len(title))
        out("")
        heading = f"{'slack ps':<12}"
        for flavour in FLAVOURS:
            heading += f" {flavour + ' n':>8} {flavour + ' uW':>9}"
        out(heading)
        count = Counter()
        power = defaultdict(float)
        for cell in cells:
            values = [cell[mode] for mode, _ in modes if cell[mode] is not None]
            key = "spares" if cell["spare"] else slack_bin(min(values) if values else None)
            count[key, cell["flavour"]] += 1
            power[key, cell["flavour"]] += cell["leak"][main_corner]
        for label in bin_labels:
            line = f"{label:<12}"
            for flavour in FLAVOURS:
                line += f" {count[label, flavour]:>8} {power[label, flavour] * uw:>9.2f}"
            out(line)
        out("")
        out("A cell with no path in one mode is judged by the other. RVT is shown for comparison.")
        out("")

    title = f"{section} SLVT cells under 25 ps by unit, {modes[0][0]} mode"
    out(title)
    out("-" * len(title))
    out("")
    count = Counter()
    power = defaultdict(float)
    first = modes[0][0]
    for cell in cells:
        if cell["flavour"] == "SLVT" and not cell["spare"] and cell[first] is not None and cell[first] < 25:
            count[cell["unit"]] += 1
            power[cell["unit"]] += cell["leak"][main_corner]
    out(f"{'unit':<24} {'cells':>7} {'uW':>9}")
    for unit in UNIT_ORDER:
        if count[unit]:
            out(f"{unit:<24} {count[unit]:>7} {power[unit] * uw:>9.2f}")
    out("")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if args.cells:
        with open(args.cells, "w") as handle:
            handle.write("# generated by scripts/leakage_report.py\n")
            handle.write("\t".join(["instance", "cell", "flavour", "unit", "class"]
                                   + [f"{mode}_setup_ps" for mode, _ in modes]
                                   + [f"leakage_w_{corner}" for corner in corners]) + "\n")
            for cell in cells:
                values = ["none" if cell[mode] is None else f"{cell[mode]:.2f}" for mode, _ in modes]
                handle.write("\t".join([cell["name"], cell["master"], cell["flavour"], cell["unit"], cell["class"]]
                                       + values + [f"{cell['leak'][corner]:.6g}" for corner in corners]) + "\n")


if __name__ == "__main__":
    main()
