#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_gate_reset.py : clock gates enabled while the core reset is asserted
# ---------------------------------------------------------------------------
"""Prove that every clock gate of a flat netlist is enabled during reset.

For each integrated clock gate the combinational cone of its enable input is
cut at register, clock gate and macro outputs and at the ports, which are
left free. The output of the reset register is set to the asserted reset,
and Yosys's SAT solver must prove the enable equal to 1. A gate listed with
--except is reported and proved, but not judged; an exception that matches
no gate fails the check, and so does a proof that fails, is undecided or
times out.
"""

import argparse
import gzip
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bad_inputs import Netlist, NetlistError  # noqa: E402

CONSTANTS = {"1'b0", "1'b1", "1'h0", "1'h1"}


def bare(name):
    return name[1:] if name.startswith("\\") else name


def fail(message):
    print(f"check_gate_reset: FAIL {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Liberty pin directions
# ---------------------------------------------------------------------------
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", re.M)
PIN = re.compile(r"^\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{\s*$", re.M)
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;", re.M)


def read_liberty(path):
    """Output pins of every cell of one Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        outputs = set()
        pins = list(PIN.finditer(body))
        for number, pin in enumerate(pins):
            stop = pins[number + 1].start() if number + 1 < len(pins) else len(body)
            direction = DIRECTION.search(body, pin.end(), stop)
            if direction and direction.group(1) in ("output", "inout"):
                outputs.add(pin.group(1))
        cells[name] = outputs
    if not cells:
        fail(f"no cell read from {path}")
    return cells


# ---------------------------------------------------------------------------
# Enable cones
# ---------------------------------------------------------------------------
def drivers_of(netlist, outputs):
    drivers = {}
    for name, cell in netlist.cells.items():
        if cell not in outputs:
            fail(f"cell {cell} of {name} is in no Liberty file given")
        for pin, (net, _, _) in netlist.pins[name].items():
            if pin in outputs[cell] and net:
                if net in drivers:
                    fail(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                drivers[net] = (name, pin)
    return drivers


def cone(netlist, drivers, logic, start, sources):
    """Logic cells behind one net, and the cut nets that feed them."""
    cells, cuts, seen, pending = set(), set(), set(), [start]
    while pending:
        net = pending.pop()
        if net in seen or net in CONSTANTS:
            continue
        seen.add(net)
        if net in sources:
            pending.append(sources[net])
            continue
        driver = drivers.get(net)
        if driver is None or netlist.cells[driver[0]] not in logic:
            cuts.add(net)
            continue
        name = driver[0]
        if name not in cells:
            cells.add(name)
            cell = netlist.cells[name]
            for pin, (other, _, _) in netlist.pins[name].items():
                if pin not in logic[cell] and other:
                    pending.append(other)
    return cells, cuts


def write_cone(path, netlist, cells, cuts, sources, reset_net, reset_inverted, enables):
    """One module that holds every cone, with plain net names."""
    names = {}

    def plain(net):
        if net in CONSTANTS:
            return net
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    ports = ["reset"] + [f"ena_{index}" for index in range(len(enables))]
    lines = [f"module gate_cones ({', '.join(ports)});", "  input reset;"]
    lines += [f"  output ena_{index};" for index in range(len(enables))]
    body = []

    # Cut nets
    free = 0
    for net in sorted(cuts):
        if net == reset_net:
            body.append(f"  assign {plain(net)} = {'~' if reset_inverted else ''}reset;")
        else:
            body.append(f"  (* keep *) wire free_{free};")
            body.append(f"  assign {plain(net)} = free_{free};")
            free += 1

    # Aliases inside the cones
    for target, source in sorted(sources.items()):
        if target in names or source in names:
            body.append(f"  assign {plain(target)} = {plain(source)};")

    # Logic cells
    for name in sorted(cells):
        cell = netlist.cells[name]
        connections = ", ".join(f".{pin}({plain(net) if net else ''})"
                                for pin, (net, _, _) in sorted(netlist.pins[name].items()))
        body.append(f"  {cell} c{len(body)} ({connections});")

    for index, net in enumerate(enables):
        body.append(f"  assign ena_{index} = {plain(net)};")

    lines += [f"  wire {name};" for name in sorted(names.values(), key=lambda word: int(word[1:]))]
    lines += body + ["endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return free


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--logic-liberty", action="append", default=[], help="combinational cells, read for their functions")
    parser.add_argument("--state-liberty", action="append", default=[], help="registers, clock gates and macros, cut at their outputs")
    parser.add_argument("--gate-cell", default=r"^ICGx\w*_ASAP7_75t_\w+$")
    parser.add_argument("--enable-pin", default="ENA")
    parser.add_argument("--reset-register", required=True, help="instance name of the register that holds the reset")
    parser.add_argument("--except", dest="excepted", action="append", default=[], help="instance of a gate that is not judged")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=120, help="seconds for one proof")
    options = parser.parse_args()

    if not options.logic_liberty or not options.state_liberty:
        fail("give --logic-liberty and --state-liberty")
    for path in [options.netlist] + options.logic_liberty + options.state_liberty:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # Cells and netlist
    logic, outputs = {}, {}
    for path in options.logic_liberty:
        logic.update(read_liberty(path))
    for path in options.state_liberty:
        outputs.update(read_liberty(path))
    outputs.update(logic)
    try:
        with open(options.netlist) as handle:
            netlist = Netlist(handle.read())
    except NetlistError as error:
        fail(str(error))
    sources = {}
    for source, targets in netlist.aliases.items():
        for target in targets:
            sources[target] = source
    drivers = drivers_of(netlist, outputs)

    # Reset register
    matches = [name for name in netlist.cells
               if bare(name) == options.reset_register or bare(name).startswith(options.reset_register + "$")]
    if len(matches) != 1:
        fail(f"{len(matches)} instances named {options.reset_register}, expected one")
    reset_instance = matches[0]
    reset_register = bare(reset_instance)
    reset_pins = {pin: net for pin, (net, _, _) in netlist.pins[reset_instance].items()
                  if pin in outputs[netlist.cells[reset_instance]] and net}
    if len(reset_pins) != 1:
        fail(f"reset register {reset_register} drives {len(reset_pins)} nets, expected one")
    reset_pin, reset_net = next(iter(reset_pins.items()))
    reset_inverted = reset_pin in ("QN", "Q_N", "QB")
    print(f"check_gate_reset: reset register {reset_register} ({netlist.cells[reset_instance]}), "
          f"reset net {reset_net} from {reset_pin}, asserted at {0 if reset_inverted else 1}")

    # Clock gates
    gate_cell = re.compile(options.gate_cell)
    instances = {bare(name): name for name, cell in netlist.cells.items() if gate_cell.search(cell)}
    gates = sorted(instances)
    if not gates:
        fail(f"no clock gate (cells matching {options.gate_cell}) in {options.netlist}")
    for excepted in options.excepted:
        if not any(gate == excepted or gate.startswith(excepted + ".") for gate in gates):
            fail(f"the exception {excepted} matches no clock gate")
    enables = []
    for gate in gates:
        connection = netlist.pins[instances[gate]].get(options.enable_pin)
        if connection is None or not connection[0]:
            fail(f"clock gate {gate} has no net on {options.enable_pin}")
        enables.append(connection[0])

    # Cones and proofs
    os.makedirs(options.work, exist_ok=True)
    cells, cuts = set(), set()
    reached = []
    for net in enables:
        cone_cells, cone_cuts = cone(netlist, drivers, logic, net, sources)
        cells |= cone_cells
        cuts |= cone_cuts
        reached.append(reset_net in cone_cuts)
    free = write_cone(os.path.join(options.work, "gate_cones.v"), netlist, cells, cuts, sources,
                      reset_net, reset_inverted, enables)
    print(f"check_gate_reset: {len(gates)} clock gates, {len(cells)} logic cells in their enable cones, "
          f"{free} free inputs")

    script = [f"read_liberty {path}" for path in options.logic_liberty]
    script += ["read_verilog gate_cones.v", "hierarchy -top gate_cones", "flatten", "opt_clean"]
    for index in range(len(gates)):
        script.append(f"tee -q -o proof_{index}.log sat -prove ena_{index} 1 -set reset 1 "
                      f"-timeout {options.timeout} -show-inputs")
    with open(os.path.join(options.work, "proofs.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    for index in range(len(gates)):
        path = os.path.join(options.work, f"proof_{index}.log")
        if os.path.exists(path):
            os.remove(path)
    try:
        with open(os.path.join(options.work, "proofs.log"), "w") as log:
            status = subprocess.run(["yosys", "-s", "proofs.ys"], cwd=options.work, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=options.timeout * len(gates) + 300).returncode
    except subprocess.TimeoutExpired:
        fail(f"Yosys did not finish the proofs in time, see {options.work}/proofs.log")
    except OSError as error:
        fail(f"Yosys could not be started: {error.strerror}")
    if status:
        fail(f"Yosys stopped with status {status}, see {options.work}/proofs.log")

    # Verdicts
    faults = []
    excepted_gates = 0
    print(f"{'clock gate':64s} {'enable net':14s} {'reset in cone':14s} result")
    for index, gate in enumerate(gates):
        path = os.path.join(options.work, f"proof_{index}.log")
        text = open(path).read() if os.path.exists(path) else ""
        if "SAT proof finished - no model found: SUCCESS!" in text:
            result = "held"
        elif "SAT proof finished - model found: FAIL!" in text:
            result = "FAILED"
        else:
            result = "UNDECIDED"
        excepted = any(gate == name or gate.startswith(name + ".") for name in options.excepted)
        verdict = f"excepted (proof {result.lower()})" if excepted else result
        excepted_gates += excepted
        if not excepted and result != "held":
            faults.append(f"{gate} is not proved enabled in reset ({result.lower()})")
        print(f"{gate:64s} {enables[index]:14s} {'yes' if reached[index] else 'no':14s} {verdict}")
    for fault in faults:
        print(f"check_gate_reset: {fault}")
    if faults:
        fail(f"{len(faults)} of {len(gates)} clock gates not proved enabled during reset, see {options.work}/proof_*.log")
    print(f"check_gate_reset: PASS, {len(gates) - excepted_gates} clock gates enabled whenever "
          f"{reset_register} holds the reset, {excepted_gates} excepted")


if __name__ == "__main__":
    main()
