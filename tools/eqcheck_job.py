#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eqcheck_job.py : writes the eqcheck job of a netlist against the RTL
# ---------------------------------------------------------------------------
"""Prepare an eqcheck folder that proves a layout netlist equal to the RTL.

The reference comes from 'gatesyn ref'. Scan is compared in functional mode:
scan_en is held at 0 and the scan outputs are taken off both designs.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
CELL_LIBS = [
    f"asap7sc7p5t_{group}_{flavour}_SS_nldm_{date}.lib{suffix}"
    for flavour in ("RVT", "LVT", "SLVT")
    for group, date, suffix in (("SIMPLE", "211120", ".gz"), ("INVBUF", "220122", ".gz"),
                                ("AO", "211120", ".gz"), ("OA", "211120", ".gz"), ("SEQ", "220123", ""))
]
MACRO_LIBS = ["fakeram_256x64.lib", "fakeram_256x128.lib"]
SCAN_OUTPUTS = "scan_out"


def strip_scan_outputs(source, target):
    """Copy a netlist with the scan outputs turned into inner wires."""
    with open(source) as handle:
        text = handle.read()
    header_end = text.index(");")
    header = re.sub(rf",?\s*\b{SCAN_OUTPUTS}\b", "", text[:header_end])
    body = re.sub(rf"\boutput\s+(\[[^\]]*\]\s*)?{SCAN_OUTPUTS}\s*;", rf"wire \1{SCAN_OUTPUTS};", text[header_end:])
    if body == text[header_end:]:
        sys.exit(f"eqcheck_job: no output {SCAN_OUTPUTS} in {source}")
    with open(target, "w") as handle:
        handle.write(header + body)


def move_registers(stages, table):
    """Point the synthesis ladder's registers at the cells that a metal
    change made them from, so that it serves the patched netlist."""
    with open(table) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not rows or rows[0] != ["synthesized", "layout"]:
        sys.exit(f"eqcheck_job: {table} has no header 'synthesized layout'")
    moves = {}
    for row in rows[1:]:
        if len(row) != 2:
            sys.exit(f"eqcheck_job: {table}: line not understood: {row}")
        moves[row[0]] = row[1]
    ladder_path = os.path.join(stages, "ladder.txt")
    with open(ladder_path) as handle:
        lines = handle.read().splitlines()
    found = set()
    for number, line in enumerate(lines):
        fields = line.split("\t")
        if line.startswith("#") or fields[0] == "stage" or len(fields) < 3 or fields[2] not in moves:
            continue
        found.add(fields[2])
        fields[2] = moves[fields[2]]
        lines[number] = "\t".join(fields)
    if found != set(moves):
        sys.exit(f"eqcheck_job: not in {ladder_path}: {' '.join(sorted(set(moves) - found))}")
    with open(ladder_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=1200)
    parser.add_argument("--reference-tool", default="gatesyn")
    parser.add_argument("--register-moves", help="table of synthesized registers and the layout cells that hold them")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(inputs)

    libraries = [os.path.join(LIB_DIR, name) for name in CELL_LIBS + MACRO_LIBS]
    missing = [path for path in libraries + args.rtl if not os.path.exists(path)]
    if missing:
        sys.exit(f"eqcheck_job: missing {' '.join(missing)}")

    # Reference from the RTL, without the scan outputs
    command = [args.reference_tool, "ref", "--top", args.top, "--remove-port", SCAN_OUTPUTS,
               "-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "ref.found")]
    for path in libraries:
        command += ["--lib", path]
    command += [os.path.realpath(path) for path in args.rtl]
    result = subprocess.run(command)
    if result.returncode:
        sys.exit(f"eqcheck_job: the reference failed ({result.returncode})")

    strip_scan_outputs(args.netlist, os.path.join(inputs, "net.v"))
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))
    if args.register_moves:
        move_registers(os.path.join(inputs, "stages"), args.register_moves)

    # An x of the RTL (an undriven net, a case without default) may be any value.
    with open(os.path.join(inputs, "ref.found")) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    golden_x = "dont_care" if {"x", "undriven", "full_case", "parallel_case"} & kinds else "free"

    quoted = ", ".join(f"'{path}'" for path in libraries)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{quoted}]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: ['clk', 'reg_clk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eqcheck_job: job in {folder}, golden_x {golden_x}")


if __name__ == "__main__":
    main()
