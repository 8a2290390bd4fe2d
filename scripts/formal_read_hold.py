#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# formal_read_hold.py : proofs of the monitor, lane and NLMS control
# ---------------------------------------------------------------------------
"""Run the proofs of make formal in SymbiYosys and ABC.

Each case runs in a folder of its own below --folder, with copies of the RTL
beside its proof unit (formal/). Copies that a case edits carry one edit
each, which must match its line exactly once; rtl/ is never written. Every
unit takes the kit's clock gate as a clock enable (formal/clock_gate_enable.sv
and scripts/formal_gate_model.py).

  read-hold          the monitor uses the word of its coefficient SRAM only
                     in the cycle after the wrapper captured it (property,
                     ABC's PDR); must pass
  read-hold-bad      the same property on a monitor that takes a host read's
                     word a cycle early; must fail
  mutant-hold        the unit with the wrapper's read_pending held at 1 (the
                     mutant of the sign-off's default draw) against the unit
                     as written, from the same start state, every output and
                     the macro's inputs compared; must pass
  mutant-hold-control
                     the same with read_pending held at 0, which loses every
                     read; must fail
  mutant-hold-pins   the same with the macro's write enable held at 0, which
                     shows only at the macro's pins; must fail
  update-window      no product in which a lane with update_window held at 1
                     differs from the lane as written is taken by its
                     gradient or by the sum (property, ABC's PDR); must pass
  update-window-control
                     the same with update_window held at 0; must fail
  update-window-unmasked
                     the same property with the sum's mask of idle lanes
                     left out; must fail
  nlms-release       release 2.0's NLMS control against the present one from
                     reset, every output compared (miter, ABC's dprove);
                     must pass
  nlms-release-control
                     the same with the select gate open in odd slots too;
                     must fail
  nlms-release-gate  the same with the step shift gate open in phase 0
                     only, so that lanes 2 to 5 keep their old shifts; must
                     fail

Only SymbiYosys's DONE (PASS, rc=0) is a pass, and only DONE (FAIL, rc=2)
with a failed assertion is a fail. An error, an undecided proof or a time-out
ends the check as failed, whatever the case expects.

    python3 scripts/formal_read_hold.py --folder build/formal [--jobs N] [CASE ...]
"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

SCRIPTS = os.path.dirname(os.path.abspath(__file__))

MONITOR_RTL = ["rtl/pimc_pkg.sv", "rtl/pimc_clock_gate.sv", "rtl/pimc_slot.sv",
               "rtl/pimc_sram_256x64.sv", "rtl/pimc_monitor.sv"]
MACRO = "gen_unit.u_mon.u_ck.u_macro"
MACRO_INPUTS = ("ce_in", "we_in", "addr_in", "wd_in")
RELEASE_2_0 = "437d019"

# Proof units. Each copy is (source, file, renames, changed by the case's
# hold); a source of the form COMMIT:PATH is read from the repository.
UNITS = {
    "monitor": {
        "rtl": MONITOR_RTL,
        "files": ["formal/clock_gate_enable.sv", "formal/monitor_read_hold.sv"],
        "top": "pimc_monitor_read_proof",
        "parameter": "MUTANT",
        "copies": [
            ("rtl/pimc_sram_256x64.sv", "pimc_sram_256x64_mutant.sv",
             [("module pimc_sram_256x64 #(", "module pimc_sram_256x64_mutant #(")], True),
            ("rtl/pimc_monitor.sv", "pimc_monitor_mutant.sv",
             [("module pimc_monitor\n", "module pimc_monitor_mutant\n"),
              ("  pimc_sram_256x64 u_ck (", "  pimc_sram_256x64_mutant u_ck (")], False),
        ],
        # Both copies see one macro answer, and the macro's pins are compared.
        "shared": [(f"u_mutant.{MACRO}.rd_out", f"u_design.{MACRO}.rd_out")],
        "compares": [(f"u_design.{MACRO}.{pin}", f"u_mutant.{MACRO}.{pin}") for pin in MACRO_INPUTS],
    },
    "lane": {
        "rtl": ["rtl/pimc_pkg.sv", "rtl/pimc_clock_gate.sv", "rtl/pimc_lane.sv", "rtl/pimc_sum.sv",
                "rtl/pimc_nlms.sv"],
        "files": ["formal/clock_gate_enable.sv", "formal/lane_update_window.sv"],
        "top": "pimc_lane_window_proof",
        "parameter": None,
        "copies": [],
        "shared": [],
        "compares": [],
    },
    "nlms": {
        "rtl": ["rtl/pimc_pkg.sv", "rtl/pimc_clock_gate.sv", "rtl/pimc_nlms.sv"],
        "files": ["formal/clock_gate_enable.sv", "formal/nlms_release.sv"],
        "top": "pimc_nlms_release_proof",
        "parameter": "RELEASE",
        "copies": [
            (f"{RELEASE_2_0}:rtl/pimc_nlms.sv", "pimc_nlms_release.sv",
             [("module pimc_nlms\n", "module pimc_nlms_release\n")], False),
        ],
        "shared": [],
        "compares": [],
    },
}
MITER_TOP = "pimc_proof_miter"


CASES = {
    "read-hold": {"unit": "monitor", "kind": "property", "expect": "pass", "edits": {}, "hold": None},
    "read-hold-bad": {
        "unit": "monitor", "kind": "property", "expect": "fail", "hold": None,
        "edits": {"rtl/pimc_monitor.sv": [
            ("      host_read_pipe <= {host_read_pipe[0], host_sram_read};",
             "      host_read_pipe <= {host_sram_read, host_sram_read};")]},
    },
    "mutant-hold": {"unit": "monitor", "kind": "miter", "expect": "pass", "edits": {},
                    "hold": ("      if (read_pending) begin", "      if (1'b1) begin")},
    "mutant-hold-control": {"unit": "monitor", "kind": "miter", "expect": "fail", "edits": {},
                            "hold": ("      if (read_pending) begin", "      if (1'b0) begin")},
    "mutant-hold-pins": {"unit": "monitor", "kind": "miter", "expect": "fail", "edits": {},
                         "hold": ("    .we_in   (we),", "    .we_in   (1'b0),")},
    "update-window": {"unit": "lane", "kind": "property", "expect": "pass", "edits": {}, "hold": None},
    "update-window-control": {
        "unit": "lane", "kind": "property", "expect": "fail", "hold": None,
        "edits": {"formal/lane_update_window.sv": [
            ("      window_changed  <= 1'b1;", "      window_changed  <= 1'b0;")]},
    },
    "update-window-unmasked": {
        "unit": "lane", "kind": "property", "expect": "fail", "hold": None,
        "edits": {"formal/lane_update_window.sv": [
            ("    if ((part_gate_enable | scan_en) & part_enable & estimate_active) begin",
             "    if ((part_gate_enable | scan_en) & part_enable) begin")]},
    },
    "nlms-release": {"unit": "nlms", "kind": "miter", "expect": "pass", "edits": {}, "hold": None},
    "nlms-release-control": {
        "unit": "nlms", "kind": "miter", "expect": "fail", "hold": None,
        "edits": {"rtl/pimc_nlms.sv": [
            ("  assign select_enable = rst | ((slot_phase == 4'd3) & slot_even);",
             "  assign select_enable = rst | (slot_phase == 4'd3);")]},
    },
    "nlms-release-gate": {
        "unit": "nlms", "kind": "miter", "expect": "fail", "hold": None,
        "edits": {"rtl/pimc_nlms.sv": [
            ("  assign shift_enable = rst | ((slot_phase[3:2] == 2'd0) & ~slot_even);",
             "  assign shift_enable = rst | ((slot_phase == 4'd0) & ~slot_even);")]},
    },
}

# Yosys's ABC can hang where TMPDIR is long and TERM unset, as under CI.
ENVIRONMENT = dict(os.environ, TMPDIR="/tmp")


def edit_text(text, old, new, where):
    count = text.count(old)
    if count != 1:
        sys.exit(f"formal_read_hold: '{old.strip()}' found {count} times in {where}")
    return text.replace(old, new)


def read_source(source):
    """Text of a file of the worktree, or of COMMIT:PATH from the repository."""
    if ":" in source:
        result = subprocess.run(["git", "show", source], capture_output=True, text=True)
        if result.returncode:
            sys.exit(f"formal_read_hold: git show {source} failed: {result.stderr.strip()}")
        return result.stdout
    if not os.path.exists(source):
        sys.exit(f"formal_read_hold: missing {source}")
    with open(source) as handle:
        return handle.read()


def prepare(name, case, folder):
    """Copy the RTL and the unit into the case's folder, with its edits."""
    unit = UNITS[case["unit"]]
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for path in unit["rtl"] + unit["files"]:
        text = read_source(path)
        for old, new in case["edits"].get(path, []):
            text = edit_text(text, old, new, path)
            print(f"  {name}: {path}\n    - {old.strip()}\n    + {new.strip()}")
        with open(os.path.join(folder, os.path.basename(path)), "w") as handle:
            handle.write(text)
    for source, target, renames, held in unit["copies"]:
        text = read_source(source)
        for old, new in renames:
            text = edit_text(text, old, new, source)
        if held and case["hold"]:
            old, new = case["hold"]
            text = edit_text(text, old, new, source)
            print(f"  {name}: copy of {source}\n    - {old.strip()}\n    + {new.strip()}")
        with open(os.path.join(folder, target), "w") as handle:
            handle.write(text)


def sources(unit):
    return [os.path.basename(path) for path in unit["rtl"]] + \
           [target for _, target, _, _ in unit["copies"]] + \
           [os.path.basename(path) for path in unit["files"]]


def value_of(unit):
    """The read option that picks the unit as written, if it has a choice."""
    return f"-G {unit['parameter']}=0 " if unit["parameter"] else ""


def unit_ports(folder, unit):
    """Ports of the unit as written, read by Yosys."""
    top = unit["top"]
    script = [f"read_slang -G {unit['parameter']}=0 --top {top} {' '.join(sources(unit))}",
              f"hierarchy -top {top}", "write_json unit.json"]
    with open(os.path.join(folder, "unit.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    with open(os.path.join(folder, "unit.log"), "w") as log:
        status = subprocess.run(["yosys", "-q", "-s", "unit.ys"], cwd=folder, stdout=log,
                                stderr=subprocess.STDOUT, env=ENVIRONMENT).returncode
    if status:
        sys.exit(f"formal_read_hold: Yosys could not read the unit, see {folder}/unit.log")
    with open(os.path.join(folder, "unit.json")) as handle:
        module = json.load(handle)["modules"][top]
    ports = [(port, value["direction"], len(value["bits"])) for port, value in module["ports"].items()]
    if not any(direction == "output" for _, direction, _ in ports):
        sys.exit("formal_read_hold: no outputs read from the unit")
    return ports


def write_miter(folder, unit, ports):
    """The two units side by side on the same inputs, with one output that
    rises when any output of the two, or a compared inner net, differs."""
    top = unit["top"]
    inputs = [(port, width) for port, direction, width in ports if direction == "input"]
    outputs = [(port, width) for port, direction, width in ports if direction == "output"]
    lines = [
        "// Generated by scripts/formal_read_hold.py from the ports of",
        f"// {top}; not edited by hand.",
        f"module {MITER_TOP} (",
        "  output logic differ,",
        ",\n".join(f"  input logic [{width - 1}:0] {'rst_in' if port == 'rst' else port}"
                   for port, width in inputs),
        ");",
        "",
        "  // The reset acts in the first cycle; the checks start after it.",
        "  logic started = 1'b0;",
        "  logic rst;",
        "",
        "  always_ff @(posedge clk) begin",
        "    started <= 1'b1;",
        "  end",
        "",
        "  assign rst = rst_in | ~started;",
        "",
    ]
    for port, width in outputs:
        lines.append(f"  logic [{width - 1}:0] design_{port}, mutant_{port};")
    for instance, value in (("u_design", "1'b0"), ("u_mutant", "1'b1")):
        prefix = "design" if instance == "u_design" else "mutant"
        connections = [f".{port} ({port})" for port, _ in inputs]
        connections += [f".{port} ({prefix}_{port})" for port, _ in outputs]
        lines.append(f"  {top} #(.{unit['parameter']} ({value})) {instance} (")
        lines.append(",\n".join(f"    {connection}" for connection in connections))
        lines.append("  );")
    compares = [f"(design_{port} != mutant_{port})" for port, _ in outputs]
    compares += [f"({design} != {mutant})" for design, mutant in unit["compares"]]
    lines += [
        "",
        "  // Every output of the unit, and the compared inner nets",
        "  assign differ = started & (" + "\n                      | ".join(compares) + ");",
        "",
        "endmodule",
    ]
    with open(os.path.join(folder, "miter.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_aiger_scripts(folder, unit):
    """Yosys scripts that reduce the miter to an AIGER file for ABC. Shared
    nets of the mutant are driven from the design's, which stay free. Formal
    cells of the unit (properties and invariants) are removed, since the
    miter is its own check. The first script writes the flattened miter,
    which the gate model rewrites before the second script reads it."""
    read = [f"read_slang --top {MITER_TOP} {' '.join(sources(unit) + ['miter.sv'])}",
            f"hierarchy -top {MITER_TOP}"]
    if unit["shared"]:
        read.append(f"cd {MITER_TOP}")
        read += [f"connect -set {mutant} {design}" for mutant, design in unit["shared"]]
        read.append("cd ..")
    read.append("chformal -remove")
    finish = [
        "setundef -undriven -expose",
        f"prep -top {MITER_TOP}",
        "memory_map",
        "opt",
        "async2sync",
        "techmap",
        "opt -fast",
        "dffunmap",
        "setundef -zero -init",
        "abc -g AND",
        "aigmap",
        "opt_clean",
        "stat",
        "write_aiger -zinit -map miter.map miter.aig",
    ]
    scripts = [read + ["proc", "flatten", "opt_clean", "write_json flat.json"],
               ["read_json gated.json"] + finish]
    for number, script in enumerate(scripts):
        with open(os.path.join(folder, f"miter{number}.ys"), "w") as handle:
            handle.write("\n".join(script) + "\n")
    return len(scripts)


def build_miter(name, folder, unit):
    """Run the Yosys scripts, and the gate model between them; False on an
    error."""
    count = write_aiger_scripts(folder, unit)
    for number in range(count):
        with open(os.path.join(folder, f"miter{number}.log"), "w") as log:
            status = subprocess.run(["yosys", "-q", "-s", f"miter{number}.ys"], cwd=folder, stdout=log,
                                    stderr=subprocess.STDOUT, env=ENVIRONMENT).returncode
        if status:
            print(f"formal_read_hold: {name}: Yosys failed, see {folder}/miter{number}.log")
            return False
        if number == 0 and not gate_model(name, folder, MITER_TOP):
            return False
    if not os.path.exists(os.path.join(folder, "miter.aig")):
        print(f"formal_read_hold: {name}: no miter written, see {folder}")
        return False
    return True


def gate_model(name, folder, top):
    """Rewrite flat.json into gated.json; False on an error."""
    with open(os.path.join(folder, "gates.log"), "w") as log:
        status = subprocess.run([sys.executable, os.path.join(SCRIPTS, "formal_gate_model.py"),
                                 "flat.json", "gated.json", top, "clk"],
                                cwd=folder, stdout=log, stderr=subprocess.STDOUT).returncode
    if status:
        print(f"formal_read_hold: {name}: the gate model failed, see {folder}/gates.log")
        return False
    return True


def flatten_unit(name, folder, unit):
    """The unit as written, flattened for the gate model; False on an error."""
    top = unit["top"]
    script = [f"read_slang {value_of(unit)}--top {top} {' '.join(sources(unit))}",
              f"hierarchy -top {top}", "proc", "flatten", "opt_clean", "write_json flat.json"]
    with open(os.path.join(folder, "flat.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    with open(os.path.join(folder, "flat.log"), "w") as log:
        status = subprocess.run(["yosys", "-q", "-s", "flat.ys"], cwd=folder, stdout=log,
                                stderr=subprocess.STDOUT, env=ENVIRONMENT).returncode
    if status:
        print(f"formal_read_hold: {name}: Yosys failed, see {folder}/flat.log")
        return False
    return gate_model(name, folder, top)


def write_sby(folder, unit):
    # The units hold sums of 44 to 62 bits, on which the installed Yices can
    # pass a false property, so the proof runs on ABC's PDR, which works on
    # the bit-level model, and Z3 replays any counterexample.
    top = unit["top"]
    files = ["gated.json"]
    script = ["read_json gated.json", f"prep -top {top}", "setundef -undriven -anyseq",
              f"prep -top {top}"]
    text = [
        "# Generated by scripts/formal_read_hold.py; not edited by hand.",
        "[options]", "mode prove", "aigsmt z3", "",
        "[engines]", "abc pdr", "",
        "[script]", *script, "",
        "[files]", *files, "",
    ]
    with open(os.path.join(folder, "proof.sby"), "w") as handle:
        handle.write("\n".join(text))


def verdict(log_path):
    """PASS, FAIL (with a failed assertion) or a reason why there is neither."""
    if not os.path.exists(log_path):
        return "no log"
    with open(log_path, errors="replace") as handle:
        text = handle.read()
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
    if not done:
        return "no DONE line"
    word, code = done[-1]
    if word == "PASS" and code == "0" and "(abc pdr) returned PASS" in text and "Property proved." in text:
        return "PASS"
    if word == "FAIL" and code == "2" and "failed assertion" in text:
        return "FAIL"
    return f"{word} rc={code}"


def abc_verdict(log_path):
    """PASS where ABC's dprove finds the miter's output always 0, FAIL where
    it gives a counter-example, else why there is neither."""
    if not os.path.exists(log_path):
        return "no log"
    with open(log_path, errors="replace") as handle:
        text = handle.read()
    found = re.findall(r"Networks are (not )?equivalent", text, re.IGNORECASE)
    if len(found) != 1:
        return "undecided" if not found else "more than one verdict"
    return "FAIL" if found[0] else "PASS"


def run(command, folder, log_path, timeout):
    """Run one tool; False on a time-out."""
    try:
        with open(log_path, "w") as log:
            subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT, env=ENVIRONMENT,
                           timeout=timeout)
    except subprocess.TimeoutExpired:
        return False
    return True


def run_case(name, case, root, timeout):
    folder = os.path.realpath(os.path.join(root, name))
    unit = UNITS[case["unit"]]
    print(f"formal_read_hold: {name} ({case['kind']}, expected {case['expect']})", flush=True)
    started = time.monotonic()
    prepare(name, case, folder)
    if case["kind"] == "miter":
        write_miter(folder, unit, unit_ports(folder, unit))
        if not build_miter(name, folder, unit):
            return False
        log_path = os.path.join(folder, "abc.log")
        if not run(["yosys-abc", "-c", "read_aiger miter.aig; print_stats; dprove -v"], folder, log_path, timeout):
            print(f"formal_read_hold: {name}: timed out after {timeout} s")
            return False
        result = abc_verdict(log_path)
    else:
        if not flatten_unit(name, folder, unit):
            return False
        write_sby(folder, unit)
        log_path = os.path.join(folder, "sby.log")
        if not run(["sby", "-f", "proof.sby"], folder, log_path, timeout):
            print(f"formal_read_hold: {name}: timed out after {timeout} s")
            return False
        result = verdict(log_path)
    wanted = "PASS" if case["expect"] == "pass" else "FAIL"
    print(f"formal_read_hold: {name}: {result} (expected {wanted}), {time.monotonic() - started:.0f} s")
    if result not in ("PASS", "FAIL"):
        print(f"formal_read_hold: {name}: no verdict, see {log_path}")
        return False
    return result == wanted


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--folder", required=True, help="case folders go below this one, in the build tree")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for one case")
    parser.add_argument("--jobs", type=int, default=1, help="cases run side by side, one core each")
    parser.add_argument("cases", nargs="*", help=f"cases to run, default: {', '.join(CASES)}")
    args = parser.parse_args()
    unknown = [name for name in args.cases if name not in CASES]
    if unknown:
        sys.exit(f"formal_read_hold: no case named {' '.join(unknown)}")
    names = args.cases or list(CASES)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda name: run_case(name, CASES[name], args.folder, args.timeout),
                                names))
    failed = [name for name, passed in zip(names, results) if not passed]
    if failed:
        print(f"formal_read_hold: FAIL {', '.join(failed)}")
        sys.exit(1)
    print("formal_read_hold: PASS, every case ended as expected")


if __name__ == "__main__":
    main()
