#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# formal_gate_model.py : clock gates as clock enables for the proofs
# ---------------------------------------------------------------------------
"""Turn every register behind the kit's clock gate into a clock-enable
register on the gate's clock, in a flattened Yosys JSON netlist.

The gate cell (ICGx1_ASAP7_75t_R, a black box in formal/clock_gate_enable.sv)
gives its GCLK an edge at a rising edge of CLK only where ENA | SE was high
in the cycle before, so a register on GCLK becomes a register on CLK with
the enable ENA | SE. Anything else on a GCLK, a gate whose CLK is not the
given clock, or a register kind not handled here stops the rewrite.

    python3 scripts/formal_gate_model.py IN.json OUT.json TOP CLOCK
"""

import json
import sys

GATE = "ICGx1_ASAP7_75t_R"
ONE = "00000000000000000000000000000001"
ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$dffe": "$dffe", "$adffe": "$adffe"}


def fail(message):
    sys.exit(f"formal_gate_model: {message}")


def rewrite(design, top, clock):
    """Rewrite module top of design in place; return the number of gates
    and of registers rewritten."""
    module = design["modules"].get(top)
    if module is None:
        fail(f"no module {top}")
    if clock not in module["ports"]:
        fail(f"no clock port {clock} on {top}")
    clock_bit = module["ports"][clock]["bits"][0]
    cells = module["cells"]
    next_bit = 1 + max(bit for net in module["netnames"].values()
                       for bit in net["bits"] if isinstance(bit, int))

    # Gates and their enables
    gated = {}
    for name, cell in list(cells.items()):
        if cell["type"] != GATE:
            continue
        pins = cell["connections"]
        if pins["CLK"] != [clock_bit]:
            fail(f"gate {name} is not on {clock}")
        enable = next_bit
        next_bit += 1
        cells[f"$gate_enable${name}"] = {
            "hide_name": 1, "type": "$or",
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": ONE,
                           "B_WIDTH": ONE, "Y_WIDTH": ONE},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": pins["ENA"], "B": pins["SE"], "Y": [enable]},
        }
        gated[pins["GCLK"][0]] = (name, enable)
        del cells[name]

    # Registers on a gated clock
    registers = 0
    for name, cell in list(cells.items()):
        for port, bits in list(cell["connections"].items()):
            if not any(bit in gated for bit in bits):
                continue
            kind = cell["type"]
            if port != "CLK" or kind not in ENABLED:
                fail(f"gated clock reaches {port} of {name} ({kind})")
            if cell["parameters"].get("CLK_POLARITY") not in (ONE, "1", 1):
                fail(f"{name} is on the falling edge of a gated clock")
            _, enable = gated[bits[0]]
            if kind in ("$dffe", "$adffe"):
                # The register's own enable and the gate's, in one AND
                own = cell["connections"]["EN"]
                if cell["parameters"].get("EN_POLARITY") not in (ONE, "1", 1):
                    fail(f"{name} has an active-low enable")
                both = next_bit
                next_bit += 1
                cells[f"$gate_and${name}"] = {
                    "hide_name": 1, "type": "$and",
                    "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": ONE,
                                   "B_WIDTH": ONE, "Y_WIDTH": ONE},
                    "attributes": {},
                    "port_directions": {"A": "input", "B": "input", "Y": "output"},
                    "connections": {"A": own, "B": [enable], "Y": [both]},
                }
                enable = both
            cell["type"] = ENABLED[kind]
            cell["parameters"]["EN_POLARITY"] = ONE
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["EN"] = [enable]
            cell["connections"]["CLK"] = [clock_bit]
            registers += 1

    # A GCLK on a port or a kept net is left alone; only a register may use it.
    for name, port in module["ports"].items():
        if any(bit in gated for bit in port["bits"]):
            fail(f"gated clock on port {name}")
    design["modules"].pop(GATE, None)
    return len(gated), registers


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    source, target, top, clock = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)
    gates, registers = rewrite(design, top, clock)
    if gates == 0:
        fail("no clock gate found")
    with open(target, "w") as handle:
        json.dump(design, handle)
    print(f"formal_gate_model: {gates} gates, {registers} registers on clock enables")


if __name__ == "__main__":
    main()
