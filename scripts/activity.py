#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# activity.py : register load rates and operator toggles of a run
# ---------------------------------------------------------------------------
"""Read the VCD of an RTL run and write two tables.

banks.tsv counts, for every register bank of the netlist (the flip-flops
that share a name up to their last bit index), the clock edges in which
any of its bits changed, on each clock (clk and reg_clk). The report takes
the bank's own clock from the netlist.

gates.tsv counts the rising edges of the gated clock of every clock gate.

operators.tsv counts, for every multiplier and adder of the operator table,
the bit toggles of its inputs in the cycles in which the register that
takes its result loads (busy) and in the cycles in which it does not (idle).
"""

import argparse
import re
import sys
from collections import Counter, defaultdict, deque

import vt_mix

INDEX = re.compile(r"^(.*)\[(\d+)\]$")
SLICE = re.compile(r"^(.*?)(?:\[(\d+)(?::(\d+))?\])?$")
BRACED = re.compile(r"\{([^}]+)\}")


def fail(message):
    sys.exit(f"activity: {message}")


# ---------------------------------------------------------------------------
# Registers of the netlist
# ---------------------------------------------------------------------------
def register_banks(netlist):
    """Bits of each bank, by the flip-flop names of the netlist."""
    banks = defaultdict(list)
    for name, master in vt_mix.masters_of_verilog(netlist):
        if not vt_mix.FLIP_FLOP.match(master) or vt_mix.is_spare(name):
            continue
        register = name.split("$", 1)[0]
        match = INDEX.match(register)
        if match:
            banks[match.group(1)].append(int(match.group(2)))
        else:
            banks[register].append(None)
    if not banks:
        fail(f"no flip-flop in {netlist}")
    return banks


# ---------------------------------------------------------------------------
# Operator table
# ---------------------------------------------------------------------------
COLUMNS = ["unit", "operator", "kind", "scope", "inputs", "result", "taken", "delay"]


def read_operators(path):
    rows = []
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                missing = [column for column in COLUMNS if column not in header]
                if missing:
                    fail(f"{path}: no column {', '.join(missing)}")
                continue
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, not {len(header)}: {line.strip()}")
            row = dict(zip(header, fields))
            if row["kind"] not in ("multiplier", "adder", "multiplexer"):
                fail(f"{path}:{number}: unknown kind {row['kind']}")
            row["line"] = number
            row["result"] = row["result"].split()
            if row["kind"] == "multiplexer":
                rows.append(row)
                continue
            try:
                row["delay"] = int(row["delay"])
            except ValueError:
                fail(f"{path}:{number}: unreadable delay {row['delay']}")
            row["inputs"] = row["inputs"].split()
            rows.append(row)
    if not rows:
        fail(f"no operator in {path}")
    return rows


def resolve(scope, name):
    """Full name of a signal given relative to a scope; '../' climbs one level."""
    parts = scope.split(".")
    while name.startswith("../"):
        name = name[3:]
        parts = parts[:-1]
    return ".".join(parts + [name])


# ---------------------------------------------------------------------------
# VCD
# ---------------------------------------------------------------------------
class Vcd:
    def __init__(self, path, scope):
        self.path = path
        self.handle = open(path)
        self.vars = {}
        self.scope = scope.split(".")
        stack = []
        for line in self.handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$scope":
                stack.append(fields[2])
            elif fields[0] == "$upscope":
                stack.pop()
            elif fields[0] == "$var":
                width, code, ref = int(fields[2]), fields[3], fields[4]
                rest = fields[5:-1]
                lsb = 0
                if rest and rest[0].startswith("["):
                    bounds = rest[0].strip("[]").split(":")
                    lsb = min(int(value) for value in bounds)
                if stack[:len(self.scope)] != self.scope:
                    continue
                name = ".".join(stack[len(self.scope):] + [ref])
                self.vars[name] = (code, width, lsb)
            elif fields[0] == "$enddefinitions":
                break
        if not self.vars:
            fail(f"{path} holds no signal under {scope}")

    def code(self, name):
        if name not in self.vars:
            fail(f"{self.path} has no signal {name}")
        return self.vars[name]

    def changes(self):
        """Yield (time, [(code, value), ...]) for each time step."""
        time = None
        batch = []
        for line in self.handle:
            head = line[:1]
            if head == "#":
                if batch or time is not None:
                    yield time, batch
                time = int(line[1:])
                batch = []
            elif head in "01xzXZ":
                batch.append((line[1:].rstrip("\n"), head))
            elif head in "bB":
                value, code = line[1:].split()
                batch.append((code, value))
            elif head in "rR":
                continue
            elif head == "$" or not line.strip():
                continue
            else:
                fail(f"{self.path}: unparsed line: {line.strip()}")
        if time is None:
            fail(f"{self.path} has no value change")
        yield time, batch


def number(text):
    if len(text) == 1:
        return 1 if text == "1" else 0
    return int(text.translate(str.maketrans("xXzZ", "0000")), 2)


# ---------------------------------------------------------------------------
# Operators as tracked instances
# ---------------------------------------------------------------------------
class Operator:
    def __init__(self, row, scope, vcd):
        self.row = row
        self.scope = scope
        self.inputs = []
        for text in row["inputs"]:
            match = SLICE.match(text)
            name = resolve(scope, match.group(1))
            code, width, lsb = vcd.code(name)
            if match.group(2) is None:
                high, low = width - 1, 0
            else:
                high = int(match.group(2)) - lsb
                low = int(match.group(3)) - lsb if match.group(3) else high
            if not 0 <= low <= high < width:
                fail(f"operator table line {row['line']}: {text} is outside {name}")
            self.inputs.append((code, low, (1 << (high - low + 1)) - 1))
        self.bits = sum(mask.bit_length() for _, _, mask in self.inputs)
        self.terms = {}

        def term(match):
            name = resolve(scope, match.group(1))
            code = vcd.code(name)[0]
            key = f"v{len(self.terms)}"
            self.terms[key] = code
            return key

        expression = BRACED.sub(term, row["taken"])
        try:
            self.taken = compile(expression, "taken", "eval")
        except SyntaxError:
            fail(f"operator table line {row['line']}: unreadable condition {row['taken']}")
        self.previous = None
        self.pending = deque()
        self.count = {"busy": [0, 0], "idle": [0, 0]}

    def edge(self, values):
        current = [(number(values.get(code, "0")) >> low) & mask for code, low, mask in self.inputs]
        if self.previous is not None:
            toggles = sum(bin(a ^ b).count("1") for a, b in zip(current, self.previous))
            self.pending.append(toggles)
        self.previous = current
        taken = eval(self.taken, {}, {key: number(values.get(code, "0")) for key, code in self.terms.items()})
        if len(self.pending) > self.row["delay"]:
            toggles = self.pending.popleft()
            state = "busy" if taken else "idle"
            self.count[state][0] += 1
            self.count[state][1] += toggles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="scope of the design, dot-separated")
    parser.add_argument("--netlist", required=True, help="netlist whose flip-flops name the banks")
    parser.add_argument("--operators", required=True, help="operator table")
    parser.add_argument("--banks-out", required=True)
    parser.add_argument("--operators-out", required=True)
    parser.add_argument("--gates-out", required=True)
    args = parser.parse_args()

    banks = register_banks(args.netlist)
    rows = read_operators(args.operators)
    vcd = Vcd(args.vcd, args.scope)
    clock = vcd.code("clk")[0]
    register_clock = vcd.code("reg_clk")[0]

    # Banks, by their VCD signals
    watched = defaultdict(list)
    for bank, bits in banks.items():
        name = bank if bank in vcd.vars else None
        if name is None and bits == [None]:
            fail(f"{args.vcd} has no signal for the register {bank}")
        if name is None:
            fail(f"{args.vcd} has no signal for the bank {bank} ({len(bits)} flip-flops)")
        watched[vcd.vars[name][0]].append(bank)

    # Clock gates, by the gated clock of each gate instance
    gates = {name[:-len(".gclk")]: vcd.vars[name][0] for name in vcd.vars
             if name.endswith(".gclk") and name[:-len("gclk")] + "enable" in vcd.vars}
    if not gates:
        fail(f"{args.vcd} holds no clock gate")
    gate_codes = defaultdict(list)
    for gate, code in gates.items():
        gate_codes[code].append(gate)
    gate_value = {code: "x" for code in gate_codes}
    gate_edges = Counter()

    # Operator instances
    operators = []
    scopes = sorted({name.rsplit(".", 1)[0] for name in vcd.vars if "." in name})
    for row in rows:
        if row["kind"] == "multiplexer":
            continue
        pattern = re.compile(re.escape(row["scope"]).replace(r"\*", r"[^.]*") + "$")
        found = [scope for scope in scopes if pattern.match(scope)]
        if not found:
            fail(f"operator table line {row['line']}: no scope matches {row['scope']}")
        operators.extend(Operator(row, scope, vcd) for scope in found)
    tracked = set()
    for operator in operators:
        tracked |= {code for code, _, _ in operator.inputs} | set(operator.terms.values())

    # One pass over the value changes
    values = {}
    edges = {"clk": 0, "reg_clk": 0}
    loads = defaultdict(lambda: {"clk": 0, "reg_clk": 0})
    last = defaultdict(lambda: {"clk": -1, "reg_clk": -1})
    clock_value = {clock: "x", register_clock: "x"}
    first_edge = last_edge = None
    for time, batch in vcd.changes():
        rising = []
        for code, value in batch:
            if code in clock_value:
                if value == "1" and clock_value[code] == "0":
                    rising.append("clk" if code == clock else "reg_clk")
                clock_value[code] = value
        for code, value in batch:
            if code in gate_value:
                if value == "1" and gate_value[code] == "0":
                    for gate in gate_codes[code]:
                        gate_edges[gate] += 1
                gate_value[code] = value
        if "clk" in rising:
            for operator in operators:
                operator.edge(values)
            first_edge = time if first_edge is None else first_edge
            last_edge = time
        for domain in rising:
            edges[domain] += 1
        for code, value in batch:
            if code in tracked:
                values[code] = value
            if rising and code in watched:
                for bank in watched[code]:
                    for domain in rising:
                        if last[bank][domain] != edges[domain]:
                            last[bank][domain] = edges[domain]
                            loads[bank][domain] += 1
    if edges["clk"] < 2:
        fail(f"{args.vcd} holds {edges['clk']} rising edges of clk")

    with open(args.banks_out, "w") as handle:
        handle.write("# generated by scripts/activity.py\n")
        handle.write(f"# clk\t{edges['clk']}\n# reg_clk\t{edges['reg_clk']}\n")
        handle.write("bank\tflops\tclk_loads\treg_clk_loads\n")
        for bank in sorted(banks):
            handle.write(f"{bank}\t{len(banks[bank])}\t{loads[bank]['clk']}\t{loads[bank]['reg_clk']}\n")

    with open(args.gates_out, "w") as handle:
        handle.write("# generated by scripts/activity.py\n")
        handle.write(f"# clk\t{edges['clk']}\n")
        handle.write("gate\tedges\n")
        for gate in sorted(gates):
            handle.write(f"{gate}\t{gate_edges[gate]}\n")

    with open(args.operators_out, "w") as handle:
        handle.write("# generated by scripts/activity.py\n")
        handle.write(f"# clk\t{edges['clk']}\n")
        handle.write("unit\toperator\tkind\tscope\tresult\tinput_bits\tbusy_cycles\tbusy_toggles"
                     "\tidle_cycles\tidle_toggles\n")
        for operator in operators:
            row = operator.row
            busy, idle = operator.count["busy"], operator.count["idle"]
            handle.write("\t".join([row["unit"], row["operator"], row["kind"], operator.scope, " ".join(row["result"]),
                                    str(operator.bits), str(busy[0]), str(busy[1]), str(idle[0]), str(idle[1])])
                         + "\n")
    print(f"activity: {len(banks)} banks, {len(gates)} clock gates, {len(operators)} operator instances, "
          f"{edges['clk']} clk and {edges['reg_clk']} reg_clk edges")


if __name__ == "__main__":
    main()
