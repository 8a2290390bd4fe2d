#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# unit_equivalence.py : proves one unit equal to an earlier version
# ---------------------------------------------------------------------------
"""Prove one unit's current RTL equal to its RTL at a base commit.

Exit 0 is a pass and 1 a difference. Every other end, such as no answer
within the budget or a job that eqcheck refused, exits 2.
"""

import argparse
import json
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
VERDICTS = {0: "EQUIVALENT", 1: "NOT EQUIVALENT", 2: "NO ANSWER", 3: "CANDIDATE REFUSED",
            4: "JOB REFUSED", 5: "TOOL COULD NOT RUN"}


def fail(message, code=2):
    print(f"unit_equivalence: {message}", file=sys.stderr)
    sys.exit(code)


def run(command, log, **options):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, **options)
    return result.returncode


# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.DOTALL)


def unit_files(unit, sources):
    """The packages and the files that define the unit and every module
    below it, in the order of design.json."""
    texts = {path: strip_comments(text) for path, text in sources.items()}
    defines = {}
    for path, text in texts.items():
        for name in re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE):
            defines[name] = path
    if unit not in defines:
        fail(f"no module {unit} in the RTL files")
    needed = {path for path, text in texts.items() if re.search(r"^\s*package\s+\w+", text, re.MULTILINE)}
    pending = [unit]
    seen = set()
    while pending:
        module = pending.pop()
        if module in seen:
            continue
        seen.add(module)
        path = defines[module]
        needed.add(path)
        body = re.search(rf"^\s*module\s+{module}\b(.*?)^\s*endmodule", texts[path], re.MULTILINE | re.DOTALL)
        words = set(re.findall(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(", body.group(1) if body else "",
                               re.MULTILINE | re.DOTALL))
        pending += [word for word in words if word in defines and word not in seen]
    return [path for path in sources if path in needed]


def base_sources(base, folder):
    """Every RTL file of design.json at the base commit, written below folder."""
    try:
        design = json.loads(subprocess.run(["git", "show", f"{base}:design.json"], check=True,
                                           capture_output=True, text=True).stdout)
    except subprocess.CalledProcessError as error:
        fail(f"no design.json at {base}: {error.stderr.strip()}")
    sources = {}
    for path in design["files"]:
        shown = subprocess.run(["git", "show", f"{base}:{path}"], capture_output=True, text=True)
        if shown.returncode:
            fail(f"no {path} at {base}: {shown.stderr.strip()}")
        target = os.path.join(folder, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as handle:
            handle.write(shown.stdout)
        sources[target] = shown.stdout
    return sources


def current_sources(rtl_dir):
    """The work tree's RTL files, with those of the same name in rtl_dir
    taken instead."""
    with open("design.json") as handle:
        design = json.load(handle)
    sources = {}
    for path in design["files"]:
        if rtl_dir and os.path.exists(os.path.join(rtl_dir, os.path.basename(path))):
            path = os.path.join(rtl_dir, os.path.basename(path))
            print(f"unit_equivalence: current {os.path.basename(path)} from {rtl_dir}")
        if not os.path.exists(path):
            fail(f"missing RTL file {path}")
        with open(path) as handle:
            sources[path] = handle.read()
    return sources, design


def unit_ports(unit, sources):
    for text in sources.values():
        header = re.search(rf"^\s*module\s+{unit}\b(.*?)\);", strip_comments(text), re.MULTILINE | re.DOTALL)
        if header:
            return set(re.findall(r"\b(?:input|output|inout)\b[^,;)]*?(\w+)\s*(?=[,)]|$)", header.group(1) + ")"))
    fail(f"no port list of {unit}")


def add_input(netlist, unit, name):
    with open(netlist) as handle:
        text = handle.read()
    header = re.compile(rf"^(module\s+{re.escape(unit)}\s*\()(.*?)(\);\n)", re.MULTILINE | re.DOTALL)
    if not header.search(text):
        fail(f"no header of {unit} in {netlist}")
    text = header.sub(lambda match: f"{match.group(1)}{match.group(2)}, {name}{match.group(3)}"
                                    f"  input {name};\n  wire {name};\n", text, count=1)
    with open(netlist, "w") as handle:
        handle.write(text)


# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--unit", required=True, help="module name of the unit")
    parser.add_argument("--base", default="c6adb65", help="commit of the reference RTL")
    parser.add_argument("--folder", required=True, help="job folder, made afresh")
    parser.add_argument("--rtl-dir", help="folder whose RTL files replace those of the work tree by name")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--wall", type=int, default=1200)
    parser.add_argument("--synthesis-tool", default="gatesyn")
    parser.add_argument("--synthesis-script", default="tools/synth.tcl")
    parser.add_argument("--equivalence-tool", default="eqcheck")
    parser.add_argument("--mode", choices=("settled", "reset"), default="settled",
                        help="settled: alike after a few ticks; reset: both from the end of a reset")
    parser.add_argument("--reset", default="rst=1", help="reset input and its active level, for mode reset")
    parser.add_argument("--reset-cycles", type=int, default=2, help="ticks the reset is held, for mode reset")
    args = parser.parse_args()

    for tool in (args.synthesis_tool, args.equivalence_tool):
        if shutil.which(tool) is None:
            fail(f"no {tool} on the path")
    libraries = [os.path.join(LIB_DIR, name) for name in CELL_LIBS + MACRO_LIBS]
    missing = [path for path in libraries if not os.path.exists(path)]
    if missing:
        fail(f"missing libraries {' '.join(missing)}")

    # eqcheck refuses a path through a symbolic link
    folder = os.path.realpath(args.folder)
    shutil.rmtree(folder, ignore_errors=True)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs)

    # Reference from the base commit
    reference_files = unit_files(args.unit, base_sources(args.base, os.path.join(folder, "base")))
    command = [args.synthesis_tool, "ref", "--top", args.unit, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "ref.found")]
    for path in libraries:
        command += ["--lib", path]
    command += reference_files
    if run(command, os.path.join(folder, "ref.log")):
        fail(f"the reference of {args.unit} at {args.base} failed, see {folder}/ref.log")
    reference_ports = unit_ports(args.unit, {path: open(path).read() for path in reference_files})

    # Current RTL of the unit alone, as the flow synthesizes
    sources, design = current_sources(args.rtl_dir)
    files = unit_files(args.unit, sources)
    ports = unit_ports(args.unit, sources)
    clocks = [clock["port"] for clock in design["clocks"] if clock["port"] in ports]
    if not clocks:
        fail(f"{args.unit} has none of the clocks {' '.join(clock['port'] for clock in design['clocks'])}")
    synth = os.path.join(folder, "synth")
    os.makedirs(synth)
    with open(os.path.join(synth, "unit.sdc"), "w") as handle:
        for clock in design["clocks"]:
            if clock["port"] in clocks:
                handle.write(f"create_clock -name {clock['port']} -period {1000 * clock['period_ns']:.3f} "
                             f"[get_ports {clock['port']}]\n")
    environment = dict(os.environ, SYNTH_OUT=synth, SYNTH_TOP=args.unit, SYNTH_FILES=" ".join(files),
                       SYNTH_SDC=os.path.join(synth, "unit.sdc"), THREADS=str(args.threads))
    if run([args.synthesis_tool, args.synthesis_script], os.path.join(synth, "synth.log"), env=environment):
        fail(f"synthesis of {args.unit} failed, see {synth}/synth.log")
    shutil.copy(os.path.join(synth, f"{args.unit}.v"), os.path.join(inputs, "net.v"))

    # A unit that gained its scan enable since the base gets it in the
    # reference as an input that nothing reads, since eqcheck pairs the
    # ports, and the proof holds it at 0 in both.
    if "scan_en" in ports - reference_ports:
        add_input(os.path.join(inputs, "ref.v"), args.unit, "scan_en")
        print(f"unit_equivalence: scan_en is new in {args.unit}, and an unread input of the reference")
    shutil.copytree(os.path.join(synth, "stages"), os.path.join(inputs, "stages"))

    # An x of the RTL (an undriven net, a case without default) may be any value.
    with open(os.path.join(inputs, "ref.found")) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    golden_x = "dont_care" if {"x", "undriven", "full_case", "parallel_case"} & kinds else "free"

    quoted = ", ".join(f"'{path}'" for path in libraries)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.unit}'",
        f"verilog_design2_top: '{args.unit}'",
        f"liberty_files: [{quoted}]",
        f"mode: {args.mode}",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: [{', '.join(clocks)}]",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if args.mode == "reset":
        name, _, level = args.reset.partition("=")
        if name not in ports or level not in ("0", "1"):
            fail(f"the reset {args.reset} is not an input of {args.unit} with level 0 or 1")
        lines.insert(-5, f"reset: {{{name}: {level}}}")
        lines.insert(-5, f"reset_cycles: {args.reset_cycles}")
    if len(clocks) > 1:
        lines.insert(-5, "control_rule: off")
    if "scan_en" in ports:
        lines.insert(-5, "constants: {scan_en: 0}")
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Proof
    print(f"unit_equivalence: {args.unit} against {args.base}, job in {folder}")
    code = run([args.equivalence_tool, "--config", "job.yaml"], os.path.join(folder, "run.log"), cwd=folder)
    verdict = VERDICTS.get(code, f"exit {code}")
    try:
        with open(os.path.join(folder, "report.json")) as handle:
            verdict = json.load(handle).get("verdict", verdict)
    except (OSError, ValueError):
        pass
    print(f"unit_equivalence: {args.unit}: {verdict} (eqcheck exit {code})")
    if code == 0 and verdict != "EQUIVALENT":
        fail(f"eqcheck passed, but its report reads {verdict}")
    if code:
        with open(os.path.join(folder, "run.log")) as handle:
            print("".join(handle.readlines()[-15:]), end="")
        sys.exit(1 if code == 1 else 2)


if __name__ == "__main__":
    main()
