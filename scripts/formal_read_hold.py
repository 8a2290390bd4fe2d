#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# formal_read_hold.py : proofs on the monitor's use of its SRAM read word
# ---------------------------------------------------------------------------
"""Run the read-hold proofs of the monitor in SymbiYosys.

Each case runs in a folder of its own below --folder, with copies of the RTL
beside the proof unit (formal/monitor_read_hold.sv). Copies that a case edits
carry one edit each, which must match its line exactly once; rtl/ is never
written.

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

RTL = ["rtl/pimc_pkg.sv", "rtl/pimc_clock_gate.sv", "rtl/pimc_slot.sv",
       "rtl/pimc_sram_256x64.sv", "rtl/pimc_monitor.sv"]
UNIT = "formal/monitor_read_hold.sv"
UNIT_TOP = "pimc_monitor_read_proof"
MITER_TOP = "pimc_read_hold_miter"

# Copies of the wrapper and monitor under other names, one of them the
# monitor that the unit takes with MUTANT = 1.
MUTANT_RENAMES = [
    ("rtl/pimc_monitor.sv", "pimc_monitor_mutant.sv",
     [("module pimc_monitor\n", "module pimc_monitor_mutant\n"),
      ("  pimc_sram_256x64 u_ck (", "  pimc_sram_256x64_mutant u_ck (")]),
    ("rtl/pimc_sram_256x64.sv", "pimc_sram_256x64_mutant.sv",
     [("module pimc_sram_256x64 #(", "module pimc_sram_256x64_mutant #(")]),
]

CASES = {
    "read-hold": {"kind": "property", "expect": "pass", "edits": {}, "hold": None},
    "read-hold-bad": {
        "kind": "property", "expect": "fail", "hold": None,
        "edits": {"rtl/pimc_monitor.sv": [
            ("      host_read_pipe <= {host_read_pipe[0], host_sram_read};",
             "      host_read_pipe <= {host_sram_read, host_sram_read};")]},
    },
    "mutant-hold": {"kind": "miter", "expect": "pass", "edits": {},
                    "hold": ("      if (read_pending) begin", "      if (1'b1) begin")},
    "mutant-hold-control": {"kind": "miter", "expect": "fail", "edits": {},
                            "hold": ("      if (read_pending) begin", "      if (1'b0) begin")},
    "mutant-hold-pins": {"kind": "miter", "expect": "fail", "edits": {},
                         "hold": ("    .we_in   (we),", "    .we_in   (1'b0),")},
}

# Yosys's ABC can hang where TMPDIR is long and TERM unset, as under CI.
ENVIRONMENT = dict(os.environ, TMPDIR="/tmp")

MACRO = "gen_unit.u_mon.u_ck.u_macro"
MACRO_INPUTS = ("ce_in", "we_in", "addr_in", "wd_in")


def edit_text(text, old, new, where):
    count = text.count(old)
    if count != 1:
        sys.exit(f"formal_read_hold: '{old.strip()}' found {count} times in {where}")
    return text.replace(old, new)


def prepare(name, case, folder):
    """Copy the RTL and the unit into the case's folder, with its edits."""
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for path in RTL + [UNIT]:
        if not os.path.exists(path):
            sys.exit(f"formal_read_hold: missing {path}")
        with open(path) as handle:
            text = handle.read()
        for old, new in case["edits"].get(path, []):
            text = edit_text(text, old, new, path)
            print(f"  {name}: {path}\n    - {old.strip()}\n    + {new.strip()}")
        with open(os.path.join(folder, os.path.basename(path)), "w") as handle:
            handle.write(text)
    for source, target, renames in MUTANT_RENAMES:
        with open(source) as handle:
            text = handle.read()
        for old, new in renames:
            text = edit_text(text, old, new, source)
        if target == "pimc_sram_256x64_mutant.sv" and case["hold"]:
            old, new = case["hold"]
            text = edit_text(text, old, new, source)
            print(f"  {name}: copy of {source}\n    - {old.strip()}\n    + {new.strip()}")
        with open(os.path.join(folder, target), "w") as handle:
            handle.write(text)


def sources():
    return [os.path.basename(path) for path in RTL] + \
           ["pimc_sram_256x64_mutant.sv", "pimc_monitor_mutant.sv", os.path.basename(UNIT)]


def unit_ports(folder):
    """Ports of the unit as written, read by Yosys."""
    script = [f"read_slang -G MUTANT=0 --top {UNIT_TOP} {' '.join(sources())}",
              f"hierarchy -top {UNIT_TOP}", "write_json unit.json"]
    with open(os.path.join(folder, "unit.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    with open(os.path.join(folder, "unit.log"), "w") as log:
        status = subprocess.run(["yosys", "-q", "-s", "unit.ys"], cwd=folder, stdout=log,
                                stderr=subprocess.STDOUT, env=ENVIRONMENT).returncode
    if status:
        sys.exit(f"formal_read_hold: Yosys could not read the unit, see {folder}/unit.log")
    with open(os.path.join(folder, "unit.json")) as handle:
        module = json.load(handle)["modules"][UNIT_TOP]
    ports = [(port, value["direction"], len(value["bits"])) for port, value in module["ports"].items()]
    if not any(direction == "output" for _, direction, _ in ports):
        sys.exit("formal_read_hold: no outputs read from the unit")
    return ports


def write_miter(folder, ports):
    """The two units side by side on the same inputs, with one output that
    rises when any output or macro pin of the two differs."""
    inputs = [(port, width) for port, direction, width in ports if direction == "input"]
    outputs = [(port, width) for port, direction, width in ports if direction == "output"]
    lines = [
        "// Generated by scripts/formal_read_hold.py from the ports of",
        f"// {UNIT_TOP}; not edited by hand.",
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
    for unit, mutant in (("u_design", "1'b0"), ("u_mutant", "1'b1")):
        prefix = "design" if unit == "u_design" else "mutant"
        connections = [f".{port} ({port})" for port, _ in inputs]
        connections += [f".{port} ({prefix}_{port})" for port, _ in outputs]
        lines.append(f"  {UNIT_TOP} #(.MUTANT ({mutant})) {unit} (")
        lines.append(",\n".join(f"    {connection}" for connection in connections))
        lines.append("  );")
    compares = [f"(design_{port} != mutant_{port})" for port, _ in outputs]
    compares += [f"(u_design.{MACRO}.{pin} != u_mutant.{MACRO}.{pin})" for pin in MACRO_INPUTS]
    lines += [
        "",
        "  // Every output of the unit, and the macro's inputs",
        "  assign differ = started & (" + "\n                      | ".join(compares) + ");",
        "",
        "endmodule",
    ]
    with open(os.path.join(folder, "miter.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_aiger_script(folder):
    """Yosys script that reduces the miter to an AIGER file for ABC. The
    mutant's macro read data is driven from the design's, which stays free,
    so both copies see one macro answer. Formal cells of the unit (the
    property and its invariants) are removed: the miter is its own check."""
    script = [
        f"read_slang --top {MITER_TOP} {' '.join(sources() + ['miter.sv'])}",
        f"hierarchy -top {MITER_TOP}",
        f"cd {MITER_TOP}",
        f"connect -set u_mutant.{MACRO}.rd_out u_design.{MACRO}.rd_out",
        "cd ..",
        "chformal -remove",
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
    with open(os.path.join(folder, "miter.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")


def write_sby(folder):
    # The unit holds sums of 52 to 62 bits, on which the installed Yices can
    # pass a false property, so the proof runs on ABC's PDR, which works on
    # the bit-level model, and Z3 replays any counterexample.
    files = sources()
    script = [f"read_slang -G MUTANT=0 --top {UNIT_TOP} {' '.join(files)}",
              f"prep -top {UNIT_TOP}", "setundef -undriven -anyseq", f"prep -top {UNIT_TOP}"]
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
    print(f"formal_read_hold: {name} ({case['kind']}, expected {case['expect']})", flush=True)
    prepare(name, case, folder)
    if case["kind"] == "miter":
        write_miter(folder, unit_ports(folder))
        write_aiger_script(folder)
        with open(os.path.join(folder, "miter.log"), "w") as log:
            status = subprocess.run(["yosys", "-q", "-s", "miter.ys"], cwd=folder, stdout=log,
                                    stderr=subprocess.STDOUT, env=ENVIRONMENT).returncode
        if status or not os.path.exists(os.path.join(folder, "miter.aig")):
            print(f"formal_read_hold: {name}: Yosys did not write the miter, see {folder}/miter.log")
            return False
        log_path = os.path.join(folder, "abc.log")
        if not run(["yosys-abc", "-c", "read_aiger miter.aig; print_stats; dprove -v"], folder, log_path, timeout):
            print(f"formal_read_hold: {name}: timed out after {timeout} s")
            return False
        result = abc_verdict(log_path)
    else:
        write_sby(folder)
        log_path = os.path.join(folder, "sby.log")
        if not run(["sby", "-f", "proof.sby"], folder, log_path, timeout):
            print(f"formal_read_hold: {name}: timed out after {timeout} s")
            return False
        result = verdict(log_path)
    wanted = "PASS" if case["expect"] == "pass" else "FAIL"
    print(f"formal_read_hold: {name}: {result} (expected {wanted})")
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
