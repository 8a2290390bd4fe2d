#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# area_split.py : unit area by kind of logic
# ---------------------------------------------------------------------------
"""Split the area of every unit into flip-flops, adders and comparators,
multipliers, multiplexers and the rest.

Yosys stands in for the flow's synthesis here, because that tool has no
report of area by operator.
"""

import argparse
import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
CELL_LIBS = [
    "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
]
MACRO_LIBS = ["fakeram_256x64.lib", "fakeram_256x128.lib"]
DONT_USE = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "DFFHQx4*", "DFFLQ*", "DFFASRHQN*", "DHL*", "DLL*", "SDF*", "ICG*"]

KINDS = ("flops", "adders", "multipliers", "multiplexers", "rest")
FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
              "$aldff", "$aldffe", "$dlatch", "$adlatch", "$dlatchsr", "$ff"}
ADDER_TYPES = {"$alu", "$add", "$sub", "$lt", "$le", "$gt", "$ge", "$neg", "$lcu"}
MULTIPLIER_TYPES = {"$mul"}
MUX_TYPES = {"$mux", "$pmux", "$bmux", "$shiftx", "$bwmux", "$demux"}
REST_TYPES = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$logic_and", "$logic_or", "$logic_not",
              "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$eq", "$ne",
              "$eqx", "$nex", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$div", "$mod", "$divfloor",
              "$modfloor", "$pow", "$tribuf", "$bweqx", "$concat", "$slice"}


def fail(message):
    sys.exit(f"area_split: {message}")


# ---------------------------------------------------------------------------
# Flow synthesis reports
# ---------------------------------------------------------------------------
def read_units(path):
    """Cells, flops and area of each module, as scripts/unit_cells.py wrote them."""
    if not os.path.exists(path):
        fail(f"no unit report {path}; run make synth first")
    units = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != ["module", "cells", "flops", "area", "um2"]:
        fail(f"{path}: no header line")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 4 or not fields[1].isdigit() or not fields[2].isdigit():
            fail(f"{path}: line not understood: {line!r}")
        units[fields[0]] = {"cells": int(fields[1]), "flops": int(fields[2]), "area": float(fields[3])}
    if not units:
        fail(f"{path}: no module")
    return units


def read_cell_lists(path):
    """Own cells of each module from the kept build's statistics, with the
    flip-flop area and the instances of other modules."""
    if not os.path.exists(path):
        fail(f"no cell list {path}; run make synth first")
    modules = {}
    hierarchy = None
    module = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"^=== (.+) ===$", line.rstrip())
            if header:
                name = header.group(1)
                if name == "design hierarchy":
                    hierarchy = {"cells": 0, "area": 0.0}
                    module = None
                    continue
                module = {"cells": 0, "flops": 0, "area": 0.0, "flop_area": 0.0, "children": {}}
                modules[name] = module
                continue
            cell = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
            child = re.match(r"^\s+(\d+)\s+-\s+(\S+)$", line)
            if cell and cell.group(3).endswith(("_R", "_L", "_SL")):
                count, area = int(cell.group(1)), float(cell.group(2))
                if module is not None:
                    module["cells"] += count
                    module["area"] += area
                    if cell.group(3).startswith(("DFF", "SDF")):
                        module["flops"] += count
                        module["flop_area"] += area
                elif hierarchy is not None:
                    hierarchy["cells"] += count
                    hierarchy["area"] += area
            elif child and module is not None and child.group(2) not in ("ports", "port bits", "submodules"):
                module["children"][child.group(2)] = int(child.group(1))
    if not modules or hierarchy is None:
        fail(f"{path}: no module statistics or no design hierarchy")
    return modules, hierarchy


def instance_counts(modules, top):
    counts = defaultdict(int)

    def walk(name, times):
        counts[name] += times
        for child, number in modules[name]["children"].items():
            if child in modules:
                walk(child, times * number)

    if top not in modules:
        fail(f"top {top} not in the cell list")
    walk(top, 1)
    return counts


def base_name(module):
    """Unit of a module: the flow numbers copies ($1) and marks a module
    built with other parameters by a hash (__b54acb9a), Yosys names
    instances."""
    return re.sub(r"__[0-9a-f]{8}$", "", module.split("$")[0])


# ---------------------------------------------------------------------------
# Yosys runs
# ---------------------------------------------------------------------------
def run_yosys(script, log):
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], env=environment,
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    with open(log) as handle:
        errors = [line.rstrip() for line in handle if line.startswith("ERROR")]
    if result.returncode or errors:
        detail = "\n".join(errors) or result.stderr.strip()[-2000:]
        fail(f"yosys failed on {script} ({result.returncode}):\n{detail}")


def unpack_libraries(work):
    paths = []
    for name in CELL_LIBS + MACRO_LIBS:
        source = os.path.join(LIB_DIR, name)
        if not os.path.exists(source):
            fail(f"missing library {source}")
        target = os.path.join(work, "lib", name.removesuffix(".gz"))
        if not os.path.exists(target):
            os.makedirs(os.path.dirname(target), exist_ok=True)
            opener = gzip.open if name.endswith(".gz") else open
            with opener(source, "rb") as reader, open(target, "wb") as writer:
                shutil.copyfileobj(reader, writer)
        paths.append(target)
    return paths[:len(CELL_LIBS)], paths[len(CELL_LIBS):]


def coarse_script(work, top, files, libraries):
    lines = [f"read_liberty -lib {path}" for path in libraries]
    lines += [
        f"read_slang --top {top} --keep-hierarchy {' '.join(files)}",
        f"hierarchy -top {top}",
        f"synth -top {top} -run begin:fine",
        # submod refuses modules with memories, and ASAP7 has no enable or
        # reset flip-flop: both are taken apart here, so the two one-word
        # arrays become registers and every enable and reset a multiplexer.
        "memory_map",
        "dffunmap",
        "opt_clean",
        f"write_json {work}/coarse.json",
    ]
    return "\n".join(lines) + "\n"


def map_script(work, top, cell_libs, macro_libs):
    dont_use = " ".join(f"-dont_use {pattern}" for pattern in DONT_USE)
    liberty = " ".join(f"-liberty {path}" for path in cell_libs)
    seq = [path for path in cell_libs if "_SEQ_" in path][0]
    # The kit's cells and macros come back as boxes from the JSON.
    lines = [
        f"read_json {work}/tagged.json",
        f"hierarchy -top {top}",
        "submod",
        "techmap",
        "opt -fast",
        f"dfflibmap -liberty {seq} {dont_use}",
        f"abc {liberty} {dont_use}",
        "opt_clean",
        f"tee -q -o {work}/stat.rpt stat {liberty}",
    ]
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------------------
# Kinds
# ---------------------------------------------------------------------------
def read_operators(path):
    blocks = []
    with open(path) as handle:
        rows = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    if not rows or rows[0].split("\t") != ["file", "first", "last", "kind"]:
        fail(f"{path}: no header 'file first last kind'")
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) != 4 or not fields[1].isdigit() or not fields[2].isdigit() or fields[3] not in KINDS[1:]:
            fail(f"{path}: line not understood: {row!r}")
        blocks.append((fields[0], int(fields[1]), int(fields[2]), fields[3]))
    return blocks


def source_block(source, blocks):
    for place in source.split("|"):
        match = re.match(r"^(.*):(\d+)\.\d+(?:-(\d+)\.\d+)?$", place)
        if not match:
            continue
        path, first = os.path.normpath(match.group(1)), int(match.group(2))
        last = int(match.group(3) or first)
        for block in blocks:
            if path.endswith(os.path.normpath(block[0])) and block[1] <= first and last <= block[2]:
                return block
    return None


def type_kind(cell):
    kind = cell["type"]
    if kind in FLOP_TYPES:
        return "flops"
    if kind in ADDER_TYPES:
        return "adders"
    if kind in MULTIPLIER_TYPES:
        return "multipliers"
    if kind in ("$macc", "$macc_v2"):
        products = cell["parameters"].get("NPRODUCTS")
        if products is None:
            products = str(int("1" in cell["parameters"].get("CONFIG", "")))
        return "multipliers" if int(products, 2) else "adders"
    if kind in MUX_TYPES:
        return "multiplexers"
    if kind in REST_TYPES:
        return "rest"
    return None


def tag(design, blocks):
    """Give every cell of the word-level design its kind as a submod attribute."""
    modules = design["modules"]
    boxes = {name for name, module in modules.items() if module.get("attributes", {}).get("blackbox")}
    used = set()
    for name, module in modules.items():
        if name in boxes:
            continue
        for cell_name, cell in module["cells"].items():
            if cell["type"] in modules:
                continue
            kind = type_kind(cell)
            if kind is None:
                fail(f"cell type {cell['type']} of {name}.{cell_name} has no kind")
            block = source_block(cell.get("attributes", {}).get("src", ""), blocks)
            if block and kind != "flops":
                kind = block[3]
                used.add(block)
            cell.setdefault("attributes", {})["submod"] = kind
    unused = [block for block in blocks if block not in used]
    if unused:
        fail("no cell found in the operator blocks " + ", ".join(f"{f}:{a}-{b}" for f, a, b, _ in unused))
    return {name for name in modules if name not in boxes}


# ---------------------------------------------------------------------------
# Mapped statistics
# ---------------------------------------------------------------------------
def read_stat(path, parents):
    """Area of each kind of each word-level module from 'stat -liberty'."""
    if not os.path.exists(path):
        fail(f"no statistics {path}")
    areas = {}
    seen = set()
    module = None
    number = r"(-|[\d.]+(E[+-]\d+)?)"
    known = [
        r"^$",
        r"^\d+(\.\d+)*\. Printing statistics\.$",
        r"^\s*\+-+Local (Count|Area), excluding submodules\.$",
        r"^\s*\|(\s+\+-Local Area, excluding submodules\.|\s+\|)?\s*$",
        rf"^\s*\d+\s+{number}\s+(wires|wire bits|public wires|public wire bits|ports|port bits|cells|"
        r"submodules|memories|memory bits|processes)$",
        rf"^\s*\d+\s+{number}\s+\S+$",
        r"^\s*of which used for sequential elements: [\d.]+ \(([\d.]+|-?nan)%\)$",
        r"^\s*Area for cell type \\fakeram_\w+ is unknown!$",
    ]
    with open(path) as handle:
        for line in handle:
            text = line.rstrip()
            header = re.match(r"^=== (.+) ===$", text)
            if header:
                module = header.group(1)
                if module == "design hierarchy":
                    break
                seen.add(module)
                continue
            area = re.match(r"^\s*Chip area for (?:module|top module) '\\?(.+)': ([\d.]+)$", text)
            if area and module is not None:
                areas[area.group(1)] = float(area.group(2))
            elif not any(re.match(pattern, text) for pattern in known):
                fail(f"{path}: stat line not understood: {text!r}")
    split = {parent: dict.fromkeys(KINDS, 0.0) for parent in parents}
    for name, area in areas.items():
        for kind in KINDS:
            parent = name.removesuffix("_" + kind)
            if parent != name and parent in split:
                split[parent][kind] += area
                break
        else:
            if name in split:
                split[name]["rest"] += area
            else:
                fail(f"{path}: module {name} is neither a unit nor a kind of one")
    # A wrapper that holds only its macro gets no area line.
    for name in seen - set(areas):
        if name in split:
            areas[name] = 0.0
    missing = [parent for parent in parents if parent not in areas]
    if missing:
        fail(f"{path}: no area for {', '.join(sorted(missing)[:5])}")
    return split


def run_split(work, top, files, blocks, more_inputs):
    """Area of each kind in every unit, from Yosys or from the last run with
    the same inputs."""
    digest = hashlib.sha256()
    for path in list(files) + more_inputs:
        if not os.path.exists(path):
            fail(f"missing input {path}")
        with open(path, "rb") as handle:
            digest.update(path.encode() + b"\0" + handle.read())
    digest.update(LIB_DIR.encode())
    saved = os.path.join(work, "split.json")
    if os.path.exists(saved):
        with open(saved) as handle:
            previous = json.load(handle)
        if previous.get("inputs") == digest.hexdigest():
            return previous["split"]
        os.remove(saved)
    if shutil.which("yosys") is None:
        fail("no yosys on the path")

    os.makedirs(work, exist_ok=True)
    cell_libs, macro_libs = unpack_libraries(work)

    # Word-level cells, hierarchy kept
    with open(os.path.join(work, "coarse.ys"), "w") as handle:
        handle.write(coarse_script(work, top, files, cell_libs + macro_libs))
    run_yosys(os.path.join(work, "coarse.ys"), os.path.join(work, "coarse.log"))

    # Kinds as submodules
    with open(os.path.join(work, "coarse.json")) as handle:
        word_level = json.load(handle)
    parents = tag(word_level, blocks)
    with open(os.path.join(work, "tagged.json"), "w") as handle:
        json.dump(word_level, handle)

    # Mapping and area
    stat = os.path.join(work, "stat.rpt")
    if os.path.exists(stat):
        os.remove(stat)
    with open(os.path.join(work, "map.ys"), "w") as handle:
        handle.write(map_script(work, top, cell_libs, macro_libs))
    run_yosys(os.path.join(work, "map.ys"), os.path.join(work, "map.log"))

    split = {}
    for module, kinds in read_stat(stat, parents).items():
        unit = split.setdefault(base_name(module), dict.fromkeys(KINDS, 0.0))
        for kind, area in kinds.items():
            unit[kind] += area
    with open(saved, "w") as handle:
        json.dump({"inputs": digest.hexdigest(), "split": split}, handle, indent=1)
    return split


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def report(units, cell_lists, hierarchy, counts, split, top):
    rows = {}
    for module, figures in units.items():
        unit = base_name(module)
        if unit not in split:
            fail(f"module {module} of the unit report has no area split (no Yosys module {unit})")
        if module not in cell_lists:
            fail(f"module {module} of the unit report is not in the cell list")
        own = cell_lists[module]
        # unit_cells.py adds the hierarchy's totals to the top's line, so the
        # top is taken from the cell list alone. The area is the cell list's
        # too, since the unit report rounds it.
        if module != top and ((own["cells"], own["flops"]) != (figures["cells"], figures["flops"])
                              or abs(own["area"] - figures["area"]) > 0.051):
            fail(f"module {module}: the unit report and the cell list disagree")
        times = counts.get(module, 0)
        if not times:
            fail(f"module {module} is not instanced under {top}")
        row = rows.setdefault(unit, {"instances": 0, "cells": 0, "flops": 0, "area": 0.0, "flop_area": 0.0,
                                     **dict.fromkeys(KINDS[1:], 0.0)})
        row["instances"] += times
        row["cells"] += times * own["cells"]
        row["flops"] += times * own["flops"]
        row["area"] += times * own["area"]
        row["flop_area"] += times * own["flop_area"]
        logic = sum(split[unit][kind] for kind in KINDS[1:])
        for kind in KINDS[1:]:
            share = split[unit][kind] / logic if logic else float(kind == "rest")
            row[kind] += times * (own["area"] - own["flop_area"]) * share
    missing = [module for module in cell_lists if module not in units and cell_lists[module]["cells"]]
    if missing:
        fail(f"modules with cells but not in the unit report: {', '.join(missing)}")
    total = {key: sum(row[key] for row in rows.values())
             for key in ("cells", "flops", "area", "flop_area") + KINDS[1:]}
    if total["cells"] != hierarchy["cells"] or abs(total["area"] - hierarchy["area"]) > 0.5:
        fail(f"the units add up to {total['cells']} cells and {total['area']:.1f} um2, the design "
             f"hierarchy to {hierarchy['cells']} and {hierarchy['area']:.1f}")

    columns = ("unit", "inst", "cells each", "cells", "flops each", "flops", "area each", "area",
               "flip-flops", "adders", "multipliers", "muxes", "rest", "share")
    widths = (20, 5, 10, 8, 10, 7, 10, 10, 10, 10, 11, 10, 10, 6)
    lines = [
        "Area of each unit by kind of logic, um2 (ASAP7 SS)",
        "",
        "Cells, flops and area are the flow synthesis' own (units.rpt, its kept build), and flip-flops",
        "is the area of its flip-flop cells. The rest of each unit's area is shared out between adders and",
        "comparators, multipliers, multiplexers and the rest in the proportions of the Yosys split",
        "(scripts/area_split.py, hand-written operators from scripts/area_operators.tsv). 'each' is the",
        "mean over the unit's instances; the other columns are in all. The top's line is its own logic.",
        "",
        "  ".join(f"{name:>{width}}" if index else f"{name:<{width}}" for index, (name, width)
                  in enumerate(zip(columns, widths))),
    ]

    def line(name, row, each=True):
        mean = (lambda value, digits: f"{value / row['instances']:.{digits}f}") if each else (lambda *_: "-")
        values = [name, row["instances"] if each else "-", mean(row["cells"], 0), row["cells"],
                  mean(row["flops"], 0), row["flops"], mean(row["area"], 1), f"{row['area']:.1f}",
                  f"{row['flop_area']:.1f}", f"{row['adders']:.1f}", f"{row['multipliers']:.1f}",
                  f"{row['multiplexers']:.1f}", f"{row['rest']:.1f}", f"{100 * row['area'] / total['area']:.1f}%"]
        return "  ".join(f"{value:>{width}}" if index else f"{value:<{width}}"
                         for index, (value, width) in enumerate(zip(values, widths)))

    for unit, row in sorted(rows.items(), key=lambda item: -item[1]["area"]):
        lines.append(line(unit, row))
    lines.append(line("total", total, each=False))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--units", default="build/flow/synth/units.rpt")
    parser.add_argument("--cells", default="build/flow/synth/units/units.rpt")
    parser.add_argument("--operators", default="scripts/area_operators.tsv")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/flow/synth/area_split")
    parser.add_argument("--out", default="build/flow/synth/area_report.rpt")
    args = parser.parse_args()

    units = read_units(args.units)
    cell_lists, hierarchy = read_cell_lists(args.cells)
    with open(args.design) as handle:
        design = json.load(handle)
    top, files = design["top"], design["files"]
    counts = instance_counts(cell_lists, top)
    blocks = read_operators(args.operators)
    split = run_split(args.work, top, files, blocks, [args.operators, __file__])
    text = report(units, cell_lists, hierarchy, counts, split, top)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
