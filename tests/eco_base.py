#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_base.py : small scanned layout with spares and a patch table
# ---------------------------------------------------------------------------
# Chains 0 to 6 are on clk with three flops each, chain 7 is on reg_clk with
# two, and the patch table uses a NAND2, an inverter and a flip-flop of
# cluster c000.

import argparse
import os

from spares_bad import cluster

CLUSTERS = (("c000", 5.0, 10.26), ("c001", 25.0, 10.26), ("c002", 5.0, 30.24), ("c003", 25.0, 30.24))
INPUT_PORTS = ["clk", "reg_clk", "scan_en", "s_rx_tvalid", "reg_req"] + [f"scan_in[{index}]" for index in range(8)]
OUTPUT_PORTS = [f"scan_out[{index}]" for index in range(8)]


def flop_name(chain, bit):
    return f"u_regs.chain{chain}_bit[{bit}]$_DFF_P_"


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def verilog_name(name):
    simple = name.replace("_", "a").replace("$", "a").isalnum() and not name[0].isdigit()
    return name if simple or name in INPUT_PORTS + OUTPUT_PORTS else f"\\{name} "


def design():
    """Cells as (name, master, x, y, pins), pins mapping each pin to its net."""
    cells = [
        ("clkbuf_0_clk", "BUFx4_ASAP7_75t_R", 15.0, 20.0, {"A": "clk", "Y": "clknet_leaf_0_clk"}),
        ("logic_nand", "NAND2x1_ASAP7_75t_R", 17.0, 20.0, {"A": "s_rx_tvalid", "B": "reg_req", "Y": "_000001_"}),
    ]
    for chain in range(8):
        length = 2 if chain == 7 else 3
        clock = "reg_clk" if chain == 7 else "clknet_leaf_0_clk"
        net = f"scan_in[{chain}]"
        for bit in range(length):
            name = flop_name(chain, bit)
            output = f"scan_out[{chain}]" if bit == length - 1 else f"_1{chain}{bit}_"
            cells.append((name, "SDFHx1_ASAP7_75t_R", 8.0 + 3.0 * bit, 14.0 + 2.0 * chain,
                          {"CLK": clock, "D": "_000001_", "SE": "scan_en", "SI": net, "QN": output}))
            net = output
            if chain == 1 and bit == 0:
                cells.append(("rebuffer1", "BUFx2_ASAP7_75t_R", 10.0, 16.0, {"A": net, "Y": "_2100_"}))
                net = "_2100_"
            if chain == 3 and bit == 1:
                cells.append(("scan_inv_a", "INVx1_ASAP7_75t_R", 13.0, 20.0, {"A": net, "Y": "_2310_"}))
                cells.append(("scan_inv_b", "INVx1_ASAP7_75t_R", 14.0, 20.0, {"A": "_2310_", "Y": "_2311_"}))
                net = "_2311_"
    return cells


PATCH = [
    ("spare_c000_nand2_0", "NAND2x1_ASAP7_75t_R", "A", "_000001_", "event formed, low"),
    ("spare_c000_nand2_0", "NAND2x1_ASAP7_75t_R", "B", "s_rx_tvalid", "event formed, low"),
    ("spare_c000_nand2_0", "NAND2x1_ASAP7_75t_R", "Y", "eco_event_n", "event formed, low"),
    ("spare_c000_inv_0", "INVx1_ASAP7_75t_R", "A", "eco_event_n", "event formed"),
    ("spare_c000_inv_0", "INVx1_ASAP7_75t_R", "Y", "eco_event", "event formed"),
    ("spare_c000_flop_0", "SDFHx1_ASAP7_75t_R", "D", "eco_event", "flag register"),
    ("spare_c000_flop_0", "SDFHx1_ASAP7_75t_R", "CLK", "clknet_leaf_0_clk", "flag register"),
    ("spare_c000_flop_0", "SDFHx1_ASAP7_75t_R", "SE", "scan_en", "flag register"),
    ("spare_c000_flop_0", "SDFHx1_ASAP7_75t_R", "SI", "_120_", "flag register"),
    ("spare_c000_flop_0", "SDFHx1_ASAP7_75t_R", "QN", "eco_flag_n", "flag register"),
    ("\\" + flop_name(2, 1), "SDFHx1_ASAP7_75t_R", "SI", "eco_flag_n", "scan chain continues after the flag register"),
    ("\\" + flop_name(5, 2), "SDFHx1_ASAP7_75t_R", "D", "eco_flag_n", "flag read"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    spares, nets = [], {}
    for tag, left, bottom in CLUSTERS:
        cells, tie_nets = cluster(tag, left, bottom)
        spares += cells
        nets.update(tie_nets)
    logic = design()
    for name, master, x, y, pins in logic:
        for pin, net in pins.items():
            nets.setdefault(net, []).append((name, pin))
    for port in INPUT_PORTS + OUTPUT_PORTS:
        nets.setdefault(port, []).insert(0, ("PIN", port))

    with open(os.path.join(args.out, "spares.tsv"), "w") as handle:
        handle.write("cluster\tinstance\tmaster\tx\ty\torient\n")
        for tag, name, master, x, y, orient in spares:
            handle.write(f"{tag}\t{name}\t{master}\t{x:.3f}\t{y:.3f}\t{orient}\n")

    with open(os.path.join(args.out, "patch.tsv"), "w") as handle:
        handle.write("instance\tcell\tpin\tnet\tpart\n")
        for row in PATCH:
            handle.write("\t".join(row) + "\n")

    # Layout
    placed = [(name, master, x, y, "N") for name, master, x, y, _ in logic]
    placed += [(name, master, x, y, "FS" if orient == "MX" else "N") for _, name, master, x, y, orient in spares]
    with open(os.path.join(args.out, "pimc.def"), "w") as handle:
        handle.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN pimc ;\n")
        handle.write("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 60000 60000 ) ;\n")
        handle.write(f"COMPONENTS {len(placed)} ;\n")
        for name, master, x, y, orient in placed:
            handle.write(f"    - {def_name(name)} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) {orient} ;\n")
        handle.write("END COMPONENTS\n")
        handle.write(f"PINS {len(INPUT_PORTS) + len(OUTPUT_PORTS)} ;\n")
        for port in INPUT_PORTS + OUTPUT_PORTS:
            direction = "INPUT" if port in INPUT_PORTS else "OUTPUT"
            handle.write(f"    - {def_name(port)} + NET {def_name(port)} + DIRECTION {direction} + USE SIGNAL ;\n")
        handle.write("END PINS\n")
        handle.write(f"NETS {len(nets)} ;\n")
        for net, members in nets.items():
            pins = " ".join(f"( {def_name(inst)} {pin} )" for inst, pin in members)
            handle.write(f"    - {def_name(net)} {pins} + USE SIGNAL ;\n")
        handle.write("END NETS\nEND DESIGN\n")

    # Netlist
    ports = [port for port in INPUT_PORTS + OUTPUT_PORTS if "[" not in port]
    with open(os.path.join(args.out, "pimc.v"), "w") as handle:
        handle.write(f"module pimc ({', '.join(ports + ['scan_in', 'scan_out'])});\n")
        for port in ports:
            handle.write(f" {'input' if port in INPUT_PORTS else 'output'} {port};\n")
        handle.write(" input [7:0] scan_in;\n output [7:0] scan_out;\n")
        for net in nets:
            if net not in INPUT_PORTS + OUTPUT_PORTS:
                handle.write(f" wire {verilog_name(net)};\n")
        for name, master, x, y, pins in logic:
            connections = ",\n    ".join(f".{pin}({verilog_name(net)})" for pin, net in pins.items())
            handle.write(f" {master} {verilog_name(name)} ({connections});\n")
        for _, name, master, x, y, orient in spares:
            pins = [(inst_pin, net) for net, members in nets.items() for inst, inst_pin in members if inst == name]
            connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins)
            handle.write(f" {master} {name} ({connections});\n")
        handle.write("endmodule\n")
    print(f"eco_base: {len(placed)} cells, {len(nets)} nets and a patch of {len(PATCH)} pins in {args.out}")


if __name__ == "__main__":
    main()
