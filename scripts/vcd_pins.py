#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# vcd_pins.py : net activity of a flat netlist onto its cell pins
# ---------------------------------------------------------------------------
"""Rewrite the VCD of a flat netlist, dumped at the design's own level, so
that every cell pin on a net carries the net's value changes.

The timing analyzer's VCD reader annotates pins, not nets, so a dump of the
nets alone gives it only the ports. Each pin is declared in a scope of its
instance and shares the identifier code of its net, so the value changes
are copied unchanged. Bits of a port bus have no code of their own and are
left to the analyzer, which takes them from the port.
"""

import argparse
import re
import sys
from collections import defaultdict

PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    sys.exit(f"vcd_pins: {message}")


def def_nets(path):
    """Instance pins of every net of the DEF."""
    nets = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                break
        else:
            fail(f"no NETS section in {path}")
        text = ""
        skipping = False
        for line in handle:
            if line.startswith("END NETS"):
                break
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            text += line
            if "+" in line or line.rstrip().endswith(";"):
                head = text.split("+", 1)[0]
                fields = head.split()
                if fields[:1] == ["-"]:
                    nets[fields[1]] = [(instance, pin) for instance, pin in PAIR.findall(head) if instance != "PIN"]
                skipping = not line.rstrip().endswith(";")
                text = ""
    if not nets:
        fail(f"no net in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True, help="dump of the design's nets")
    parser.add_argument("--def", dest="layout", required=True, help="layout of the same netlist")
    parser.add_argument("--scope", required=True, help="scope of the design in the dump, dot-separated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    nets = def_nets(args.layout)
    scope = args.scope.split(".")
    header = []
    codes = {}
    buses = set()
    stack = []
    with open(args.vcd) as source:
        for line in source:
            fields = line.split()
            if fields[:1] == ["$scope"]:
                stack.append(fields[2])
            elif fields[:1] == ["$upscope"]:
                stack.pop()
            elif fields[:1] == ["$var"] and stack == scope:
                if int(fields[2]) == 1:
                    codes[fields[4]] = fields[3]
                else:
                    buses.add(fields[4])
            elif fields[:1] == ["$enddefinitions"]:
                break
            header.append(line)
        else:
            fail(f"{args.vcd} has no end of definitions")
        if not codes:
            fail(f"{args.vcd} holds no net under {args.scope}")

        # Pins of each instance, by the code of their net
        pins = defaultdict(list)
        missing = []
        for net, pairs in nets.items():
            name = net.replace("\\", "")
            code = codes.get(name)
            if code is None:
                bus = re.match(r"^(.*)\[\d+\]$", name)
                if not (bus and bus.group(1) in buses) and pairs:
                    missing.append(name)
                continue
            for instance, pin in pairs:
                pins[instance.replace("\\", "")].append((pin, code))
        if missing:
            fail(f"{len(missing)} nets of the layout are not in {args.vcd}, such as {', '.join(sorted(missing)[:3])}")

        with open(args.out, "w") as target:
            # The instance scopes close the design's scope, after its own nets.
            depth = len(scope)
            closing = [index for index, line in enumerate(header) if line.split()[:1] == ["$upscope"]]
            if len(closing) < depth:
                fail(f"{args.vcd}: unbalanced scopes")
            cut = closing[-depth]
            target.writelines(header[:cut])
            for instance in sorted(pins):
                target.write(f"$scope module {instance} $end\n")
                for pin, code in pins[instance]:
                    target.write(f"$var wire 1 {code} {pin} $end\n")
                target.write("$upscope $end\n")
            target.writelines(header[cut:])
            target.write("$enddefinitions $end\n")
            while True:
                block = source.read(1 << 24)
                if not block:
                    break
                target.write(block)
    print(f"vcd_pins: {sum(len(value) for value in pins.values())} pins of {len(pins)} instances "
          f"on {len(codes)} nets")


if __name__ == "__main__":
    main()
