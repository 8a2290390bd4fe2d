#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_patch.py : patch table applied to DEF and netlist copies
# ---------------------------------------------------------------------------
# Only the NETS section of the DEF changes, so routes stay as they were.
# Bad variants:
#   pin-astray       one input of a used spare gate stays on its tie net
#   pin-unlisted     the table given to the checks lacks the used flop's SE row
#   moved-astray     the design flop after the new one keeps its old scan input
#   flop-off-chain   the used flop's scan input is tied and the chain left whole
#   flop-reg-chain   the used flop is stitched into the chain of --reg-flop
#   unused-on-chain  an unused spare flop is stitched in after the used one

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from bad_inputs import tokens_of  # noqa: E402
from patch_table import HEADER, plain  # noqa: E402

VARIANTS = ("pin-astray", "pin-unlisted", "moved-astray", "flop-off-chain", "flop-reg-chain", "unused-on-chain")
SIMPLE = re.compile(r"[A-Za-z_][\w$]*\Z")
PORT_BIT = re.compile(r"[A-Za-z_]\w*\[\d+\]\Z")


def fail(message):
    sys.exit(f"eco_patch: {message}")


def read_table(path):
    rows = []
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != HEADER:
            fail(f"{path} has another header than {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail(f"{path} line {number} is not understood")
            rows.append(fields)
    return rows


def write_table(path, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(HEADER) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------
class Layout:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", self.text, re.MULTILINE | re.DOTALL)
        if not nets:
            fail(f"{path} has no NETS section")
        self.span = nets.span()
        self.records = re.split(r"(?m)^(?=    - )", nets.group(2))
        if self.records and not self.records[0].strip():
            self.records.pop(0)
        self.spelling = {}
        components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", self.text, re.MULTILINE | re.DOTALL)
        for name in re.findall(r"^\s*-\s+(\S+)\s", components.group(1) if components else "", re.MULTILINE):
            self.spelling[plain(name)] = name
        self.index = {}
        self.net_of = {}
        for number, record in enumerate(self.records):
            name, pairs, _ = self.parse(record)
            self.index[name] = number
            for inst, pin in pairs:
                self.net_of[plain(inst), pin] = name

    @staticmethod
    def parse(record):
        head_end = record.find("+")
        if head_end < 0:
            head_end = record.rfind(";")
        head = record[:head_end]
        name = plain(head.split()[1])
        pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        return name, pairs, record[head_end:]

    def qn_readers(self, flop):
        """Instances whose scan input is on the QN net of a flop."""
        net = self.net_of.get((flop, "QN"))
        record = self.records[self.index[net]] if net in self.index else ""
        return [plain(inst) for inst, pin in self.parse(record)[1] if pin == "SI"] if record else []

    def write(self, path, moves):
        leaving, joining = {}, {}
        for (inst, pin), net in moves.items():
            old = self.net_of.get((inst, pin))
            if old == net:
                continue
            if inst not in self.spelling:
                fail(f"the layout has no instance {inst}")
            if old is not None:
                leaving.setdefault(old, set()).add((inst, pin))
            joining.setdefault(net, []).append((self.spelling[inst], pin))

        records, new_records = list(self.records), []
        for net in sorted(set(leaving) | set(joining)):
            if net in self.index:
                number = self.index[net]
                _, pairs, tail = self.parse(records[number])
                kept = [(inst, pin) for inst, pin in pairs if (plain(inst), pin) not in leaving.get(net, set())]
                pins = " ".join(f"( {inst} {pin} )" for inst, pin in kept + joining.get(net, []))
                records[number] = f"    - {records[number].split()[1]} {pins} {tail}"
            else:
                pins = " ".join(f"( {inst} {pin} )" for inst, pin in joining[net])
                new_records.append(f"    - {net} {pins} + USE SIGNAL ;\n")
        body = "".join(records + new_records)
        text = self.text[:self.span[0]] + f"NETS {len(records) + len(new_records)} ;\n" + body + "END NETS\n" \
            + self.text[self.span[1]:]
        with open(path, "w") as handle:
            handle.write(text)


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
def verilog(name):
    return name if SIMPLE.match(name) or PORT_BIT.match(name) else f"\\{name} "


def patch_netlist(text, moves, path):
    by_instance = {}
    for (inst, pin), net in moves.items():
        by_instance.setdefault(inst, {})[pin] = net
    declared = set(re.findall(r"^\s*wire\s+\\?(\S+?)\s*;", text, re.MULTILINE))
    edits = []
    for inst, pins in by_instance.items():
        match = re.search(r"^(\s*)(\S+)\s+" + re.escape(verilog(inst)).replace("\\ ", r"\s") + r"\s*\(", text, re.MULTILINE)
        if not match:
            fail(f"{path} has no instance {inst}")
        end = statement_end(text, match.end())
        words = [word for word, _, _ in tokens_of(text[match.end():end])]
        connections, position = {}, 0
        while words[position] != ";":
            if words[position] == ".":
                pin, depth, expression = words[position + 1], 0, []
                position += 3
                while depth or words[position] != ")":
                    depth += {"(": 1, ")": -1}.get(words[position], 0)
                    expression.append(words[position])
                    position += 1
                connections[pin] = "".join(word + " " if word.startswith("\\") else word for word in expression)
            position += 1
        for pin, net in pins.items():
            connections[pin] = verilog(net)
        body = ",\n    ".join(f".{pin}({net})" for pin, net in connections.items())
        edits.append((match.start(), end, f"{match.group(1)}{match.group(2)} {verilog(inst)} ({body});"))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    new_nets = sorted({net for net in moves.values() if net not in declared and not PORT_BIT.match(net)}
                      - set(re.findall(r"^\s*(?:input|output)\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", text, re.MULTILINE)))
    first_wire = re.search(r"^\s*wire\s", text, re.MULTILINE)
    if new_nets:
        if not first_wire:
            fail(f"{path} declares no wire")
        declarations = "".join(f" wire {verilog(net)};\n" for net in new_nets)
        text = text[:first_wire.start()] + declarations + text[first_wire.start():]
    return text


def statement_end(text, start):
    """Index just past the semicolon that ends the statement begun before start."""
    for word, _, last in tokens_of(text[start:]):
        if word == ";":
            return start + last
    fail("an instance statement never ends")


# ---------------------------------------------------------------------------
# Variants
# ---------------------------------------------------------------------------
def rows_to_moves(rows):
    return {(plain(instance), pin): plain(net) for instance, _, pin, net, _ in rows}


def variant(name, rows, layout, reg_flop):
    """Rows to apply and rows to check, for a bad variant."""
    flop = next((plain(row[0]) for row in rows if plain(row[0]).startswith("spare_") and row[1].startswith("SDFH")), None)
    if flop is None:
        fail("the table uses no spare flip-flop")
    cluster = re.match(r"(spare_c\d+)_", flop).group(1)
    by_key = {(plain(row[0]), row[2]): row for row in rows}
    flop_out = by_key[flop, "QN"][3]
    following = next((row for row in rows if not plain(row[0]).startswith("spare_") and row[2] == "SI"
                      and row[3] == flop_out), None)
    gate = next((row for row in rows if plain(row[0]).startswith("spare_") and not row[1].startswith("SDFH")
                 and row[2] in ("A", "B", "A1", "A2", "B1", "B2")), None)
    if following is None or gate is None:
        fail("the table stitches no design flop after the spare flop, or uses no spare gate")
    applied, checked = list(rows), list(rows)

    def replace(target, key, net):
        return [row[:3] + [net, row[4]] if (plain(row[0]), row[2]) == key else row for row in target]

    if name == "pin-astray":
        applied = [row for row in rows if row is not gate]
    elif name == "pin-unlisted":
        checked = [row for row in rows if (plain(row[0]), row[2]) != (flop, "SE")]
    elif name == "moved-astray":
        applied = [row for row in rows if row is not following]
    elif name == "flop-off-chain":
        applied = replace([row for row in rows if row is not following], (flop, "SI"), f"{cluster}_tielo_0")
        checked = applied
    elif name == "flop-reg-chain":
        if not reg_flop:
            fail("flop-reg-chain needs --reg-flop")
        after = layout.qn_readers(reg_flop)
        if len(after) != 1:
            fail(f"the QN net of {reg_flop} reaches {len(after)} scan inputs, not one")
        applied = replace([row for row in rows if row is not following], (flop, "SI"),
                          layout.net_of[reg_flop, "QN"])
        applied.append([after[0], following[1], "SI", flop_out, "scan chain continues after the flag register"])
        checked = applied
    elif name == "unused-on-chain":
        unused = re.sub(r"_(\d+)$", lambda match: "_1" if match.group(1) == "0" else "_0", flop)
        applied = replace(rows, (plain(following[0]), "SI"), "eco_unused_q")
        applied += [[unused, by_key[flop, "QN"][1], "SI", flop_out, "unused"],
                    [unused, by_key[flop, "QN"][1], "QN", "eco_unused_q", "unused"]]
        checked = rows
    return applied, checked


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True, help="folder of the patched copy, with one subfolder a variant")
    parser.add_argument("--variant", action="append", default=[], choices=VARIANTS + ("all",))
    parser.add_argument("--reg-flop", help="reg_clk flop after which flop-reg-chain stitches the spare")
    args = parser.parse_args()

    rows = read_table(args.patch)
    layout = Layout(args.def_path)
    with open(args.netlist) as handle:
        netlist = handle.read()

    names = list(VARIANTS) if "all" in args.variant else args.variant
    jobs = [("", rows, rows)] + [(name,) + variant(name, rows, layout, args.reg_flop) for name in names]
    for name, applied, checked in jobs:
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        moves = rows_to_moves(applied)
        layout.write(os.path.join(folder, "pimc.def"), moves)
        with open(os.path.join(folder, "pimc.v"), "w") as handle:
            handle.write(patch_netlist(netlist, moves, args.netlist))
        write_table(os.path.join(folder, "patch.tsv"), checked)
        print(f"eco_patch: {name or 'patched'}: {len(moves)} pins applied, {len(checked)} rows to check, in {folder}")


if __name__ == "__main__":
    main()
