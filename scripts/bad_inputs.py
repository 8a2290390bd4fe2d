#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bad_inputs.py : faulty copies of the design for check self-tests
# ---------------------------------------------------------------------------
"""Write a copy of the design with one known fault.

chain-cut  ties the scan input of the middle flop of one chain to a constant
           in a copy of a stitched netlist.
reset-cut  removes one register's assignment from its reset branch in a copy
           of an RTL file.
gate-cut   drives the enable of one clock gate from a register output in a
           copy of a netlist, so the enable no longer holds the reset term.

Nothing is written unless exactly the asked-for connection or assignment is
found and changed.
"""

import argparse
import os
import re
import sys
import tempfile


def fail(message):
    sys.exit(f"bad_inputs: {message}")


class NetlistError(Exception):
    pass


def write_copy(path, text):
    folder = os.path.dirname(os.path.abspath(path))
    os.makedirs(folder, exist_ok=True)
    handle, temporary = tempfile.mkstemp(dir=folder, prefix=".bad_inputs.")
    with os.fdopen(handle, "w") as out:
        out.write(text)
    os.replace(temporary, path)


# ---------------------------------------------------------------------------
# Netlist reading
# ---------------------------------------------------------------------------
TOKEN = re.compile(r"""
      (?P<space>\s+|//[^\n]*|/\*.*?\*/)
    | (?P<word>\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<mark>.)
""", re.S | re.X)

SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*\Z")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "parameter", "localparam", "timeunit", "timeprecision"}


def tokens_of(text):
    for match in TOKEN.finditer(text):
        if match.lastgroup != "space":
            yield match.group(), match.start(), match.end()


def net_key(words):
    parts = []
    for word in words:
        if word.startswith("\\") and SIMPLE_NAME.match(word[1:]):
            word = word[1:]
        parts.append(word)
    return "".join(parts)


class Netlist:
    """Instances of a flat structural netlist, with the span of every connection."""

    def __init__(self, text):
        self.text = text
        self.cells = {}
        self.pins = {}
        self.readers = {}
        self.aliases = {}
        self.modules = 0
        self.parse(list(tokens_of(text)))

    def parse(self, tokens):
        position = 0

        def expect(mark):
            nonlocal position
            if position >= len(tokens) or tokens[position][0] != mark:
                found = tokens[position][0] if position < len(tokens) else "end of file"
                raise NetlistError(f"netlist: expected '{mark}', found '{found}'")
            position += 1

        def skip_statement():
            nonlocal position
            while position < len(tokens) and tokens[position][0] != ";":
                position += 1
            position += 1

        while position < len(tokens):
            word = tokens[position][0]
            if word == "module":
                self.modules += 1
                skip_statement()
            elif word == "endmodule":
                position += 1
            elif word in DECLARATIONS:
                skip_statement()
            elif word == "assign":
                position += 1
                target = []
                while tokens[position][0] != "=":
                    target.append(tokens[position][0])
                    position += 1
                position += 1
                source = []
                while tokens[position][0] != ";":
                    source.append(tokens[position][0])
                    position += 1
                position += 1
                self.aliases.setdefault(net_key(source), []).append(net_key(target))
            else:
                cell = word
                position += 1
                if tokens[position][0] == "#":
                    raise NetlistError(f"netlist: parameters on an instance of {cell} are not read")
                name = net_key([tokens[position][0]])
                position += 1
                expect("(")
                connections = {}
                while tokens[position][0] != ")":
                    if tokens[position][0] == ",":
                        position += 1
                        continue
                    if tokens[position][0] != ".":
                        raise NetlistError(f"netlist: connection by position on {name} is not read")
                    pin = tokens[position + 1][0]
                    position += 2
                    expect("(")
                    depth, words, start = 0, [], None
                    while depth or tokens[position][0] != ")":
                        word, first, last = tokens[position]
                        depth += {"(": 1, ")": -1}.get(word, 0)
                        start = first if start is None else start
                        end = last
                        words.append(word)
                        position += 1
                    if start is None:
                        start = end = tokens[position][1]
                    expect(")")
                    connections[pin] = (net_key(words), start, end)
                expect(")")
                expect(";")
                if name in self.cells:
                    raise NetlistError(f"netlist: instance {name} appears twice")
                self.cells[name] = cell
                self.pins[name] = connections
                for pin, (net, _, _) in connections.items():
                    self.readers.setdefault(net, []).append((name, pin))
        if self.modules != 1:
            raise NetlistError(f"netlist: {self.modules} modules found, a flat netlist has one")


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
SCAN_DEFAULTS = {
    "scan_in":       "scan_in",
    "scan_out":      "scan_out",
    "flop":          re.compile(r"^SDFH"),
    "scan_pin":      "SI",
    "flop_output":   "QN",
    "buffer":        re.compile(r"^(BUF|HB)"),
    "inverter":      re.compile(r"^(INV|CKINVDC)"),
    "buffer_input":  "A",
    "buffer_output": "Y",
}


def loads(netlist, net, options):
    """Scan inputs and nets reached from a net through buffers, inverters and aliases.

    Placement repair leaves inverter pairs on the chains, so inverters are
    followed too.
    """
    reached, scan_inputs, pending = {net}, [], [net]
    while pending:
        current = pending.pop()
        following = list(netlist.aliases.get(current, []))
        for name, pin in netlist.readers.get(current, []):
            cell = netlist.cells[name]
            if pin == options.scan_pin and options.flop.search(cell):
                scan_inputs.append(name)
            elif pin == options.buffer_input and (options.buffer.search(cell) or options.inverter.search(cell)):
                output = netlist.pins[name].get(options.buffer_output)
                if output is None:
                    raise NetlistError(f"buffer {name} has no pin {options.buffer_output}")
                following.append(output[0])
        for next_net in following:
            if next_net not in reached:
                reached.add(next_net)
                pending.append(next_net)
    return scan_inputs, reached


def trace_chain(netlist, chain, options):
    start = f"{options.scan_in}[{chain}]"
    finish = f"{options.scan_out}[{chain}]"
    if start not in netlist.readers:
        raise NetlistError(f"no net {start} in the netlist")
    flops, seen, net = [], set(), start
    while True:
        scan_inputs, reached = loads(netlist, net, options)
        if len(scan_inputs) == 1:
            flop = scan_inputs[0]
            if flop in seen:
                raise NetlistError(f"chain {chain} loops back to {flop}")
            seen.add(flop)
            flops.append(flop)
            output = netlist.pins[flop].get(options.flop_output)
            if output is None:
                raise NetlistError(f"flop {flop} has no pin {options.flop_output}")
            net = output[0]
        elif not scan_inputs and finish in reached:
            return flops
        else:
            raise NetlistError(f"chain {chain} after {len(flops)} flops reaches {len(scan_inputs)} scan inputs "
                               f"and {'the' if finish in reached else 'not the'} port {finish}")


def chain_cut(options):
    text = open(options.netlist).read()
    netlist = Netlist(text)
    flops = trace_chain(netlist, options.chain, options)
    if len(flops) < 3:
        fail(f"chain {options.chain} has {len(flops)} flops, too few to cut in the middle")

    index = len(flops) // 2
    victim = flops[index]
    old_net, start, end = netlist.pins[victim][options.scan_pin]
    tie = {"0": "1'b0", "1": "1'b1", "open": ""}[options.tie]
    changed = text[:start] + tie + text[end:]
    if changed == text:
        fail("the cut left the netlist unchanged")
    write_copy(options.out, changed)
    print(f"chain {options.chain}: {len(flops)} flops traced from {options.scan_in}[{options.chain}] "
          f"to {options.scan_out}[{options.chain}]")
    print(f"chain {options.chain}: {options.scan_pin} of flop {index + 1}, {victim}, "
          f"moved from {old_net} to {tie or 'no net'}")
    print(f"written {options.out}")


# ---------------------------------------------------------------------------
# Reset removal
# ---------------------------------------------------------------------------
def reset_cut(options):
    lines = open(options.source).read().splitlines(keepends=True)
    branch = re.compile(r"\s*(end\s+else\s+)?if\s*\(\s*" + re.escape(options.reset) + r"\s*\)\s*begin\b")
    assignment = re.compile(r"\s*" + re.escape(options.register) + r"\s*(\[[^\]]*\])?\s*<=[^;]*;\s*(//.*)?$")
    word = re.compile(r"\b(begin|end)\b")

    removed = []
    number = 0
    while number < len(lines):
        if not branch.match(lines[number]):
            number += 1
            continue
        # The branch ends at the end that closes its begin, which may share a
        # line with the else that follows.
        depth, opened = 0, False
        for inner in range(number, len(lines)):
            if inner > number and assignment.match(lines[inner]):
                removed.append(inner)
            for match in word.finditer(lines[inner].split("//")[0]):
                if match.group() == "begin":
                    depth, opened = depth + 1, True
                elif opened:
                    depth -= 1
                if opened and depth == 0:
                    break
            if opened and depth == 0:
                break
        else:
            fail(f"reset branch at line {number + 1} of {options.source} never ends")
        number = inner + 1

    if len(removed) != 1:
        fail(f"{len(removed)} reset assignments of {options.register} under if ({options.reset}) "
             f"in {options.source}, expected exactly one")
    line = removed[0]
    text = "".join(lines[:line] + lines[line + 1:])
    write_copy(options.out, text)
    print(f"{options.source}:{line + 1}: removed '{lines[line].strip()}'")
    print(f"written {options.out}")


# ---------------------------------------------------------------------------
# Clock gate enable
# ---------------------------------------------------------------------------
def bare(name):
    return name[1:] if name.startswith("\\") else name


def gate_cut(options):
    text = open(options.netlist).read()
    netlist = Netlist(text)
    gates = [name for name in netlist.cells if bare(name) == options.gate]
    if len(gates) != 1:
        fail(f"{len(gates)} instances named {options.gate}, expected one")
    gate = gates[0]
    if options.enable_pin not in netlist.pins[gate]:
        fail(f"clock gate {options.gate} has no pin {options.enable_pin}")

    registers = sorted(name for name, cell in netlist.cells.items()
                       if bare(name).startswith(options.register) and options.flop.search(cell)
                       and options.flop_output in netlist.pins[name])
    if not registers:
        fail(f"no register named {options.register}* with an output {options.flop_output}")
    register = registers[0]
    _, source_start, source_end = netlist.pins[register][options.flop_output]
    source = text[source_start:source_end]

    old_net, start, end = netlist.pins[gate][options.enable_pin]
    changed = text[:start] + source + text[end:]
    if changed == text:
        fail("the cut left the netlist unchanged")
    write_copy(options.out, changed)
    print(f"{options.gate}: {options.enable_pin} moved from {old_net} to {source}, "
          f"the {options.flop_output} output of {bare(register)}")
    print(f"written {options.out}")


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    cut = commands.add_parser("chain-cut", help="tie off one scan input in the middle of a chain")
    cut.add_argument("netlist")
    cut.add_argument("--chain", type=int, required=True)
    cut.add_argument("--out", required=True)
    cut.add_argument("--tie", choices=["0", "1", "open"], default="0")
    for key, value in SCAN_DEFAULTS.items():
        cut.add_argument("--" + key.replace("_", "-"), default=value,
                         type=re.compile if isinstance(value, re.Pattern) else str)
    cut.set_defaults(run=chain_cut)

    reset = commands.add_parser("reset-cut", help="drop one register from its reset branch")
    reset.add_argument("source")
    reset.add_argument("--register", required=True)
    reset.add_argument("--reset", default="rst")
    reset.add_argument("--out", required=True)
    reset.set_defaults(run=reset_cut)

    gate = commands.add_parser("gate-cut", help="drive one clock gate's enable from a register")
    gate.add_argument("netlist")
    gate.add_argument("--gate", required=True, help="instance name of the clock gate")
    gate.add_argument("--register", required=True, help="start of the driving register's instance name")
    gate.add_argument("--out", required=True)
    gate.add_argument("--enable-pin", default="ENA")
    gate.add_argument("--flop", default=re.compile(r"^(DFF|SDF)"), type=re.compile)
    gate.add_argument("--flop-output", default="QN")
    gate.set_defaults(run=gate_cut)

    options = parser.parse_args()
    if os.path.abspath(getattr(options, "netlist", getattr(options, "source", ""))) == os.path.abspath(options.out):
        fail("the copy would overwrite its source")
    try:
        options.run(options)
    except NetlistError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
