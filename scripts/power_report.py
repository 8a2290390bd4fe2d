#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_report.py : workload power by unit, kind and activity
# ---------------------------------------------------------------------------
"""Report the workload power of a layout by unit and by kind of cell, with
the load rates of the registers and the idle toggles of the operators.

Mode 'signoff' reads the sign-off's report.json and power/instances.tsv on
the final layout. Mode 'place' reads the placement estimate of
flow/power_place.tcl (its report_power text and its instance table).

Every instance of the table must be a component of the DEF and every
component with a timing model a row of the table. A missing figure, column
or row, or a line that does not parse, stops the report.
"""

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict

import leakage_report
import vt_mix
from vt_mix import CELL, CLOCK_GATE, FLIP_FLOP, PHYSICAL, is_spare, plain

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")

KINDS = ("clock tree", "clock gates", "flops behind a gate", "flops on clk", "flops on reg_clk",
         "multipliers", "adders", "multiplexers", "rest", "spares", "macros")
KIND_OF_ROW = {"multiplier": "multipliers", "adder": "adders", "multiplexer": "multiplexers"}
UNIT_NAMES = {"top": "pimc"}
UNIT_ORDER = [UNIT_NAMES.get(unit, unit) for unit in leakage_report.UNIT_ORDER if unit != "spares"] + \
             ["spares", "macros"]

INDEX = re.compile(r"^(.*)\[(\d+)\]$")


def fail(message):
    sys.exit(f"power_report: {message}")


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def read_figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    figures = report.get("figures", {})
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or math.isnan(value):
            fail(f"{path} has no figure {name}")
        values[name] = float(value)
    status = report.get("checks", {}).get("power", {}).get("status")
    if status is None:
        fail(f"{path} has no power check")
    return values, status


def read_instances(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        at = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            name, cell = fields[at[0]], fields[at[1]]
            try:
                values = [float(fields[index]) for index in at[2:]]
            except ValueError:
                fail(f"{path}:{number}: unreadable power: {line.strip()}")
            if any(math.isnan(value) for value in values):
                fail(f"{path}:{number}: power is not a number: {line.strip()}")
            if name in table:
                fail(f"{path}:{number}: {name} is listed twice")
            table[name] = (cell, values)
    if not table:
        fail(f"{path} holds no instance")
    return table


def read_power_text(path):
    """Groups of report_power, in mW: internal, switching, leakage, total."""
    groups = {}
    wanted = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] in wanted and len(fields) >= 5:
                try:
                    groups[fields[0]] = [float(value) * 1e3 for value in fields[1:5]]
                except ValueError:
                    fail(f"{path}: unparsed line: {line.strip()}")
    missing = [group for group in wanted if group not in groups]
    if missing:
        fail(f"{path} has no power of {', '.join(missing)}")
    return groups


def read_banks(path):
    edges = {}
    banks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0].startswith("# "):
                if fields[0][2:] in ("clk", "reg_clk"):
                    edges[fields[0][2:]] = int(fields[1])
                continue
            if fields[0] == "bank":
                continue
            if len(fields) != 4:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            banks[fields[0]] = {"flops": int(fields[1]), "clk": int(fields[2]), "reg_clk": int(fields[3])}
    if set(edges) != {"clk", "reg_clk"} or not banks:
        fail(f"{path} lacks its clock edges or banks")
    return edges, banks


def read_gates(path):
    gates = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0].startswith("#") or fields[0] == "gate":
                continue
            if len(fields) != 2 or not fields[1].isdigit():
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            gates[fields[0]] = int(fields[1])
    if not gates:
        fail(f"no clock gate in {path}")
    return gates


def read_toggles(path):
    rows = []
    with open(path) as handle:
        header = None
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            row = dict(zip(header, fields))
            for key in ("input_bits", "busy_cycles", "busy_toggles", "idle_cycles", "idle_toggles"):
                row[key] = int(row[key])
            rows.append(row)
    if not rows:
        fail(f"no operator in {path}")
    return rows


def read_operator_table(path):
    rows = []
    header = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            row = dict(zip(header, fields))
            if row.get("kind") not in KIND_OF_ROW:
                fail(f"{path}: unreadable row: {line.strip()}")
            pattern = re.escape(row["scope"]).replace(r"\*", r"[^.]*")
            row["registers"] = [re.compile(f"^{pattern}\\.{re.escape(name)}$") for name in row["result"].split()]
            rows.append(row)
    return rows


# ---------------------------------------------------------------------------
# Layout: clock trace, units and kinds
# ---------------------------------------------------------------------------
def connectivity(layout, masters):
    drivers = {}
    sinks = defaultdict(list)
    pins_of = defaultdict(dict)
    for index, (pairs, _) in enumerate(layout.nets):
        for instance, pin in pairs:
            if instance == "PIN":
                sinks[index].append(("PIN", pin))
                continue
            master = layout.components[instance][0]
            if master not in masters:
                fail(f"no LEF for {master} of {plain(instance)}")
            pins_of[instance][pin] = index
            if pin in masters[master]["outputs"]:
                drivers[index] = (instance, pin)
            else:
                sinks[index].append((instance, pin))
    return drivers, sinks, pins_of


def trace_clocks(layout, masters, sinks, pins_of):
    """Clock role of each cell, and the root and gate of each flop's clock."""
    roles = {}
    flops = {}
    odd = []
    for root in ("clk", "reg_clk"):
        starts = [index for index, (pairs, _) in enumerate(layout.nets) if ("PIN", root) in pairs]
        if len(starts) != 1:
            fail(f"the DEF has {len(starts)} nets on port {root}")
        stack = [(starts[0], None)]
        seen = set()
        while stack:
            net, gate = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in sinks[net]:
                if instance == "PIN":
                    continue
                master = layout.components[instance][0]
                if is_spare(instance):
                    roles[instance] = "spare"
                elif FLIP_FLOP.match(master):
                    if pin != "CLK":
                        odd.append(f"{plain(instance)}/{pin}")
                    flops[instance] = (root, gate)
                elif CLOCK_GATE.match(master) and pin == "CLK":
                    roles[instance] = "clock gate"
                    if "GCLK" in pins_of[instance]:
                        stack.append((pins_of[instance]["GCLK"], instance))
                elif not CELL.match(master):
                    roles[instance] = "macro"
                elif BUFFER.match(master):
                    roles[instance] = "clock tree behind a gate" if gate else "clock tree"
                    for output in masters[master]["outputs"]:
                        if output in pins_of[instance]:
                            stack.append((pins_of[instance][output], gate))
                else:
                    odd.append(f"{plain(instance)}/{pin}")
    return roles, flops, odd


def cones(layout, masters, drivers, pins_of, rows, stop):
    """Kind of each logic cell, by the operator whose result registers its output reaches first."""
    kind = {}
    operator = {}
    for row in rows:
        roots = [name for name, (master, _) in layout.components.items()
                 if FLIP_FLOP.match(master) and any(pattern.match(register_of(name)[0]) for pattern in row["registers"])]
        if not roots:
            fail(f"no register of the layout matches the result {row['result']} of {row['operator']}")
        stack = []
        for flop in roots:
            if "D" not in pins_of[flop]:
                fail(f"flip-flop {plain(flop)} has no D pin")
            stack.append(pins_of[flop]["D"])
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in drivers:
                continue
            seen.add(net)
            cell = drivers[net][0]
            if cell in stop:
                continue
            if cell not in kind:
                kind[cell] = KIND_OF_ROW[row["kind"]]
                operator[cell] = (row["unit"], row["operator"])
            for pin, index in pins_of[cell].items():
                if pin not in masters[layout.components[cell][0]]["outputs"]:
                    stack.append(index)
    return kind, operator


def register_of(name):
    """Bank and bit of a flip-flop, by its name up to the last bit index."""
    register = plain(name).split("$", 1)[0]
    match = INDEX.match(register)
    return (match.group(1), int(match.group(2))) if match else (register, None)


def classify(layout, masters, rows):
    drivers, sinks, pins_of = connectivity(layout, masters)
    roles, flops, odd = trace_clocks(layout, masters, sinks, pins_of)
    stop = {name for name, (master, _) in layout.components.items()
            if FLIP_FLOP.match(master) or CLOCK_GATE.match(master) or not CELL.match(master)}
    stop |= set(roles)
    cone_kind, operator = cones(layout, masters, drivers, pins_of, rows, stop)
    owner = leakage_report.units(layout, masters)

    cells = {}
    for name, (master, _) in layout.components.items():
        if PHYSICAL.match(master):
            continue
        unit = UNIT_NAMES.get(owner[name], owner[name])
        if is_spare(name):
            kind, unit = "spares", "spares"
        elif not CELL.match(master):
            kind, unit = "macros", "macros"
        elif FLIP_FLOP.match(master):
            if name not in flops:
                fail(f"flip-flop {plain(name)} is on no clock of the ports")
            root, gate = flops[name]
            kind = "flops on reg_clk" if root == "reg_clk" else ("flops behind a gate" if gate else "flops on clk")
        elif roles.get(name) == "clock gate" or CLOCK_GATE.match(master):
            kind = "clock gates"
        elif roles.get(name, "").startswith("clock tree"):
            kind = "clock tree"
        else:
            kind = cone_kind.get(name, "rest")
        cells[plain(name)] = {"master": master, "unit": unit, "kind": kind, "flop": flops.get(name),
                              "operator": operator.get(name),
                              "gated": roles.get(name) == "clock tree behind a gate"}
    return cells, odd


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
class Text:
    def __init__(self):
        self.lines = []

    def __call__(self, line=""):
        self.lines.append(line)

    def title(self, text):
        self(text)
        self("-" * len(text))
        self()


def power_tables(out, cells, power, section):
    """Power by unit, by kind, and the two together, in mW."""
    by_unit = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    by_kind = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    matrix = defaultdict(float)
    count_unit = Counter()
    count_kind = Counter()
    for name, cell in cells.items():
        values = power[name]
        for index in range(4):
            by_unit[cell["unit"]][index] += values[index] * 1e3
            by_kind[cell["kind"]][index] += values[index] * 1e3
        matrix[cell["unit"], cell["kind"]] += values[3] * 1e3
        count_unit[cell["unit"]] += 1
        count_kind[cell["kind"]] += 1
    total = sum(value[3] for value in by_unit.values())

    def table(title, keys, sums, counts, label):
        out.title(title)
        out(f"{label:<24} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9} {'share':>6}")
        for key in keys:
            if counts[key]:
                values = sums[key]
                out(f"{key:<24} {counts[key]:>7} {values[0]:>9.3f} {values[1]:>9.3f} {values[2]:>8.3f} "
                    f"{values[3]:>9.3f} {100 * values[3] / total:>5.1f}%")
        out(f"{'total':<24} {sum(counts.values()):>7} {sum(v[0] for v in sums.values()):>9.3f} "
            f"{sum(v[1] for v in sums.values()):>9.3f} {sum(v[2] for v in sums.values()):>8.3f} "
            f"{total:>9.3f} {100.0:>5.1f}%")
        out()
        left = set(counts) - set(keys)
        if left:
            fail(f"keys left out of a table: {sorted(left)}")

    table(f"{section} Power by unit", UNIT_ORDER, by_unit, count_unit, "unit")
    table(f"{section + 1} Power by kind", KINDS, by_kind, count_kind, "kind")
    behind = [name for name, cell in cells.items() if cell["gated"]]
    if count_kind["clock tree"]:
        behind_mw = sum(power[name][3] for name in behind) * 1e3
        out(f"Of the clock tree, {len(behind)} cells ({behind_mw:.3f} mW) lie behind a clock gate and "
            f"{count_kind['clock tree'] - len(behind)} cells")
        out(f"({by_kind['clock tree'][3] - behind_mw:.3f} mW) on the free clocks.")
        out()
    buffers = sum(1 for cell in cells.values() if cell["kind"] == "rest" and BUFFER.match(cell["master"]))
    out("The clock is traced from the clk and reg_clk ports through buffers, inverters and each")
    out("ICG's GCLK: the buffers and inverters met are the clock tree, and a flop is behind a gate")
    out("when an ICG lies between its CLK pin and the port. Every other cell takes the kind of the")
    out("first operator of the operator table whose result registers its output reaches through")
    out("logic alone. The rest are the cells in no such cone: control, compares, decode, and the")
    out(f"repair buffers outside the cones ({buffers} of its {count_kind['rest']} cells are buffers and inverters).")
    out()

    out.title(f"{section + 2} Power by unit and kind, mW")
    short = ("tree", "gates", "gated", "clk", "reg_clk", "mult", "add", "mux", "rest", "spares", "macros")
    out(f"{'unit':<24}" + "".join(f" {label:>7}" for label in short) + f" {'total':>8}")
    for unit in UNIT_ORDER:
        if count_unit[unit]:
            out(f"{unit:<24}" + "".join(f" {matrix[unit, kind]:>7.3f}" for kind in KINDS)
                + f" {by_unit[unit][3]:>8.3f}")
    out(f"{'total':<24}" + "".join(f" {by_kind[kind][3]:>7.3f}" for kind in KINDS) + f" {total:>8.3f}")
    out()
    return by_unit, by_kind, total


def check_rows(cells, table, path):
    missing = [name for name, cell in cells.items() if name not in table]
    if missing:
        fail(f"{len(missing)} cells of the layout have no row in {path}, such as {missing[0]}")
    extra = [name for name, (cell, _) in table.items()
             if name not in cells and not PHYSICAL.match(cell)]
    if extra:
        fail(f"{len(extra)} instances of {path} are not in the layout, such as {extra[0]}")
    for name, cell in cells.items():
        if table[name][0] != cell["master"]:
            fail(f"{name} is {cell['master']} in the layout and {table[name][0]} in {path}")
    return {name: table[name][1] for name in cells}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("signoff", "place"))
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--instances", required=True, help="power of each instance")
    parser.add_argument("--figures", help="sign-off report.json (mode signoff)")
    parser.add_argument("--power-text", help="report_power text (mode place)")
    parser.add_argument("--banks", help="load counts of activity.py")
    parser.add_argument("--toggles", help="operator toggles of activity.py")
    parser.add_argument("--gates", help="gated clock edges of activity.py")
    parser.add_argument("--operators", required=True, help="operator table")
    parser.add_argument("--goal", type=float, default=65.0, help="workload power goal, mW")
    parser.add_argument("--title", required=True)
    parser.add_argument("--source", action="append", default=[], help="line naming an input, for the header")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells-out", help="table of every cell with its unit and kind")
    args = parser.parse_args()
    if args.mode == "signoff" and not (args.figures and args.banks and args.toggles and args.gates):
        fail("mode signoff needs --figures, --banks, --toggles and --gates")
    if args.mode == "place" and not args.power_text:
        fail("mode place needs --power-text")

    # The tables first, since a bad one must fail before the layout is read
    if args.mode == "signoff":
        figures, status = read_figures(args.figures)
    else:
        groups = read_power_text(args.power_text)
    table = read_instances(args.instances)
    activity = (read_banks(args.banks), read_toggles(args.toggles), read_gates(args.gates)) \
        if args.mode == "signoff" else None

    masters = vt_mix.read_lefs(args.lef)
    layout = vt_mix.Layout(args.layout, True)
    rows = read_operator_table(args.operators)
    cells, odd = classify(layout, masters, rows)
    if odd:
        fail(f"{len(odd)} pins on clock nets are neither clock pins nor clock tree inputs, such as {odd[0]}")
    power = check_rows(cells, table, args.instances)

    out = Text()
    out(args.title)
    out("=" * len(args.title))
    out()
    for line in args.source:
        out(line)
    out()

    if args.mode == "signoff":
        out.title("1 Sign-off figures")
        out(f"Power check: {status}")
        out()
        for name in FIGURES:
            out(f"{name:<28} {figures[name]:>9.3f}")
        cells_mw = figures["power_mw"] - figures["macro_power_mw"]
        out(f"{'standard cells and tree':<28} {cells_mw:>9.3f}   (power_mw less macro_power_mw)")
        out(f"{'goal':<28} {args.goal:>9.3f}")
        out(f"{'above the goal (below if negative)':<28} {figures['power_mw'] - args.goal:>9.3f}")
        out()
        by_unit, by_kind, total = power_tables(out, cells, power, 2)
        # The sign-off adds a fixed estimate to each SRAM outside the instance table.
        added = figures["macro_power_mw"] - by_kind["macros"][3]
        if abs(total + added - figures["power_mw"]) > 0.001 * figures["power_mw"]:
            fail(f"the instances add up to {total:.3f} mW and the macros' estimates to {added:.3f} mW, "
                 f"not to the report's {figures['power_mw']:.3f} mW")
        out(f"The instance table adds up to {total:.3f} mW. The sign-off's macro figure holds "
            f"{added:.3f} mW more than")
        out(f"the SRAM instances' {by_kind['macros'][3]:.3f} mW, its fixed estimates of the SRAMs, "
            "which no instance carries.")
        out(f"Standard cells and clock tree: {total - by_kind['macros'][3]:.3f} mW "
            f"(power_mw less macro_power_mw: {figures['power_mw'] - figures['macro_power_mw']:.3f} mW).")
        out()
        activity_sections(out, cells, power, args, figures, by_kind, activity)
    else:
        out.title("1 Placement estimate")
        out(f"{'group':<16} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9}")
        for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            values = groups[group]
            out(f"{group:<16} {values[0]:>9.3f} {values[1]:>9.3f} {values[2]:>8.3f} {values[3]:>9.3f}")
        out(f"{'without macros':<16} {'':>9} {'':>9} {'':>8} {groups['Total'][3] - groups['Macro'][3]:>9.3f}")
        out()
        by_unit, by_kind, total = power_tables(out, cells, power, 2)
        if abs(total - groups["Total"][3]) > 0.01 * groups["Total"][3]:
            fail(f"the instances add up to {total:.3f} mW, not report_power's {groups['Total'][3]:.3f} mW")

    with open(args.out, "w") as handle:
        handle.write("\n".join(out.lines) + "\n")
    print("\n".join(out.lines))
    if args.cells_out:
        with open(args.cells_out, "w") as handle:
            handle.write("# generated by scripts/power_report.py\n")
            handle.write("instance\tcell\tunit\tkind\toperator\ttotal_w\n")
            for name, cell in sorted(cells.items()):
                operator = " / ".join(cell["operator"]) if cell["operator"] else "-"
                handle.write(f"{name}\t{cell['master']}\t{cell['unit']}\t{cell['kind']}\t{operator}\t"
                             f"{power[name][3]:.6g}\n")


# ---------------------------------------------------------------------------
# Load rates, toggles and the gap to the goal
# ---------------------------------------------------------------------------
def activity_sections(out, cells, power, args, figures, by_kind, activity):
    (edges, banks), toggles, gate_edges = activity

    # Flops of each bank in the layout, with their clock and power
    layout_banks = defaultdict(lambda: {"flops": 0, "gated": 0, "open": 0, "root": set(), "power": 0.0,
                                        "unit": set()})
    for name, cell in cells.items():
        if cell["flop"] is None or cell["kind"] == "spares":
            continue
        bank = layout_banks[register_of(name)[0]]
        bank["flops"] += 1
        if cell["kind"] == "flops behind a gate":
            gate = plain(cell["flop"][1]).removesuffix(".u_icg")
            if gate not in gate_edges:
                fail(f"clock gate {gate} of {name} has no edge count")
            bank["gated"] += 1
            bank["open"] += gate_edges[gate] / edges["clk"]
        bank["root"].add(cell["flop"][0])
        bank["power"] += power[name][3] * 1e3
        bank["unit"].add(cell["unit"])
    unknown = sorted(set(layout_banks) - set(banks))
    if unknown:
        fail(f"{len(unknown)} banks of the layout have no load count, such as {unknown[0]}")
    for name, bank in layout_banks.items():
        if len(bank["root"]) != 1:
            fail(f"bank {name} has flops on both clocks")
        if bank["flops"] != banks[name]["flops"]:
            fail(f"bank {name} has {bank['flops']} flops in the layout and {banks[name]['flops']} in the load counts")
        root = next(iter(bank["root"]))
        bank["root"] = root
        bank["rate"] = banks[name][root] / edges[root]
        bank["unit"] = bank["unit"].pop() if len(bank["unit"]) == 1 else "several units"

    out.title("5 Register load rates")
    out(f"The workload run gave {edges['clk']} rising edges of clk and {edges['reg_clk']} of reg_clk. A bank")
    out("loads in an edge when any of its bits changes there; the rate is the flop-weighted mean over")
    out("the unit's banks.")
    out()
    out(f"{'unit':<24} {'flops':>6} {'gated':>6} {'share':>6} {'load rate':>9} {'gated':>7} {'ungated':>7} "
        f"{'open':>6} {'flop mW':>8}")
    per_unit = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0, 0, 0.0])
    for bank in layout_banks.values():
        entry = per_unit[bank["unit"]]
        entry[0] += bank["flops"]
        entry[1] += bank["gated"]
        entry[2] += bank["flops"] * bank["rate"]
        entry[3] += bank["gated"] * bank["rate"]
        entry[4] += (bank["flops"] - bank["gated"]) * bank["rate"]
        entry[5] += bank["open"]
        entry[7] += bank["power"]
    for unit in UNIT_ORDER + ["several units"]:
        if unit in per_unit:
            flops, gated, loads, gated_loads, ungated_loads, opened, _, flop_mw = per_unit[unit]
            out(f"{unit:<24} {flops:>6} {gated:>6} {100 * gated / flops:>5.1f}% {100 * loads / flops:>8.1f}% "
                f"{(100 * gated_loads / gated if gated else 0):>6.1f}% "
                f"{(100 * ungated_loads / (flops - gated) if flops > gated else 0):>6.1f}% "
                f"{(100 * opened / gated if gated else 0):>5.1f}% {flop_mw:>8.3f}")
    flops = sum(entry[0] for entry in per_unit.values())
    gated = sum(entry[1] for entry in per_unit.values())
    out(f"{'total':<24} {flops:>6} {gated:>6} {100 * gated / flops:>5.1f}% "
        f"{100 * sum(entry[2] for entry in per_unit.values()) / flops:>8.1f}% "
        f"{100 * sum(entry[3] for entry in per_unit.values()) / gated:>6.1f}% "
        f"{100 * sum(entry[4] for entry in per_unit.values()) / (flops - gated):>6.1f}% "
        f"{100 * sum(entry[5] for entry in per_unit.values()) / gated:>5.1f}% "
        f"{sum(entry[7] for entry in per_unit.values()):>8.3f}")
    out()
    out("'gated' and 'ungated' give the load rate of the unit's flops behind a clock gate and on the")
    out("free clock apart. 'open' is the share of clk edges that the gates of the gated flops pass,")
    out("weighted by flops. 'flop mW' is the sign-off power of the unit's flip-flops.")
    out()

    # Clock-edge cost of an idle flop: the ungated clk flops of banks that never load
    idle = [bank for bank in layout_banks.values()
            if bank["root"] == "clk" and not bank["gated"] and bank["rate"] < 0.001]
    idle_flops = sum(bank["flops"] for bank in idle)
    if not idle_flops:
        fail("no ungated clk bank idles through the run, so the edge cost of a flop is unknown")
    edge_mw = sum(bank["power"] for bank in idle) / idle_flops

    ungated = sorted((bank for bank in layout_banks.items()
                      if bank[1]["root"] == "clk" and bank[1]["gated"] < bank[1]["flops"]),
                     key=lambda item: -(item[1]["flops"] - item[1]["gated"]) * (1 - item[1]["rate"]))
    out.title("6 Ungated clk banks by idle edges")
    out(f"An idle flop on the free clock costs {1000 * edge_mw:.2f} uW: the mean power of the {idle_flops}")
    out("ungated clk flops whose banks load in under 0.1% of the edges. The saving is that cost in the")
    out("edges that do not load, for the flops of the bank on the free clock, before the clock gate")
    out("and the tree are paid for. The list holds the banks with the largest saving.")
    out()
    out(f"{'bank':<52} {'flops':>6} {'load rate':>9} {'mW':>7} {'saving':>7}")
    saving_total = 0.0
    listed = 0
    for name, bank in ungated:
        free = bank["flops"] - bank["gated"]
        saving = free * edge_mw * (1 - bank["rate"])
        saving_total += saving
        if listed < 25:
            out(f"{name:<52} {free:>6} {100 * bank['rate']:>8.1f}% {bank['power']:>7.3f} {saving:>7.3f}")
            listed += 1
    out(f"{'all ' + str(len(ungated)) + ' banks':<52} "
        f"{sum(b['flops'] - b['gated'] for _, b in ungated):>6} {'':>9} "
        f"{sum(b['power'] for _, b in ungated):>7.3f} {saving_total:>7.3f}")
    out()

    passed = [(name, bank) for name, bank in layout_banks.items() if bank["gated"]]
    passed_total = sum(bank["gated"] * edge_mw * max(0.0, bank["open"] / bank["gated"] - bank["rate"])
                       for _, bank in passed)
    out(f"The gated banks take {passed_total:.3f} mW more on the same count: the edges that their gates")
    out("pass and in which they do not load, at the same cost per flop.")
    out()

    out.title("7 Operator inputs in cycles whose result no register takes")
    out("Idle cycles are those in which no register takes the result. A toggle rate is the number")
    out("of input bit changes per input bit and cycle. 'idle share' is the part of all input")
    out("changes that falls in idle cycles. Power is the sign-off power of the operator's cells")
    out("in the layout, and 'in idle' that power times the idle share, a first estimate of what")
    out("holding the operands would save.")
    out()
    operator_power = defaultdict(float)
    for name, cell in cells.items():
        if cell["operator"]:
            operator_power[cell["operator"]] += power[name][3] * 1e3
    grouped = {}
    for row in toggles:
        key = (row["unit"], row["operator"])
        entry = grouped.setdefault(key, {"kind": row["kind"], "instances": 0, "bits": 0, "busy": 0, "busy_t": 0,
                                         "idle": 0, "idle_t": 0})
        entry["instances"] += 1
        entry["bits"] += row["input_bits"]
        entry["busy"] += row["busy_cycles"] * row["input_bits"]
        entry["busy_t"] += row["busy_toggles"]
        entry["idle"] += row["idle_cycles"] * row["input_bits"]
        entry["idle_t"] += row["idle_toggles"]
    out(f"{'unit':<16} {'operator':<27} {'kind':<10} {'n':>2} {'bits':>5} {'idle':>6} {'busy tr':>7} "
        f"{'idle tr':>7} {'idle share':>10} {'mW':>7} {'in idle':>7}")
    idle_total = 0.0
    for (unit, name), entry in grouped.items():
        cycles = entry["busy"] + entry["idle"]
        changes = entry["busy_t"] + entry["idle_t"]
        share = entry["idle_t"] / changes if changes else 0.0
        mw = operator_power[unit, name]
        idle_total += mw * share
        out(f"{unit:<16} {name:<27} {entry['kind']:<10} {entry['instances']:>2} {entry['bits']:>5} "
            f"{100 * entry['idle'] / cycles:>5.1f}% "
            f"{(entry['busy_t'] / entry['busy'] if entry['busy'] else 0):>7.3f} "
            f"{(entry['idle_t'] / entry['idle'] if entry['idle'] else 0):>7.3f} {100 * share:>9.1f}% "
            f"{mw:>7.3f} {mw * share:>7.3f}")
    out(f"{'total':<16} {'':<27} {'':<10} {'':>2} {'':>5} {'':>6} {'':>7} {'':>7} {'':>10} "
        f"{sum(operator_power[key] for key in grouped):>7.3f} {idle_total:>7.3f}")
    out()

    gap = figures["power_mw"] - args.goal
    out.title("8 Gap to the goal")
    if gap > 0:
        out(f"The run is {gap:.3f} mW above the goal of {args.goal:.3f} mW. The macros stay at "
            f"{figures['macro_power_mw']:.3f} mW,")
        out(f"so the gap must come from the {figures['power_mw'] - figures['macro_power_mw']:.3f} mW of standard "
            "cells and clock tree.")
    else:
        out(f"The run is {-gap:.3f} mW below the goal of {args.goal:.3f} mW, with the macros at "
            f"{figures['macro_power_mw']:.3f} mW")
        out(f"and {figures['power_mw'] - figures['macro_power_mw']:.3f} mW of standard cells and clock tree. "
            "What is left to recover is listed below.")
    out()
    out(f"{'source':<52} {'mW':>7}")
    out(f"{'clock tree now (clock tree buffers and inverters)':<52} {by_kind['clock tree'][3]:>7.3f}")
    out(f"{'flops on the free clk now':<52} {by_kind['flops on clk'][3]:>7.3f}")
    out(f"{'idle edges of ungated clk banks (section 6)':<52} {saving_total:>7.3f}")
    out(f"{'passed edges of gated banks without a load (sec. 6)':<52} {passed_total:>7.3f}")
    out(f"{'operator power in idle cycles (section 7)':<52} {idle_total:>7.3f}")
    out()
    out("The savings are upper bounds before the cost of the added gates and enables. The tree")
    out("buffers that a gated bank no longer drives on idle edges come on top of the first two.")
    out()


if __name__ == "__main__":
    main()
