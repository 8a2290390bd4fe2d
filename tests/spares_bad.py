#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spares_bad.py : spare-cell plan and DEF that the spare check must fail
# ---------------------------------------------------------------------------
"""Write a 100 x 100 um DEF with two spare clusters and their plan.

Cluster c000 is whole and tied, except that one inverter drives a net and
the buffer sits 1 um right of its planned place. Cluster c001 lacks one
NAND2. A logic cell at (90, 90) lies far beyond the reach of c000.
"""

import argparse
import os

ROWS = [
    ["SDFHx1", "SDFHx1", "BUFx2", "TIELOx1"],
    ["INVx1", "INVx1", "NAND2x1", "NAND2x1", "NOR2x1", "NOR2x1", "AOI22x1", "OAI22x1", "XOR2x2", "TIELOx1"],
]
WIDTHS = {"SDFHx1": 1.35, "BUFx2": 0.27, "TIELOx1": 0.162, "INVx1": 0.162, "NAND2x1": 0.324,
          "NOR2x1": 0.324, "AOI22x1": 0.54, "OAI22x1": 0.54, "XOR2x2": 0.594}
INPUTS = {"SDFHx1": ["CLK", "D", "SE", "SI"], "BUFx2": ["A"], "INVx1": ["A"], "NAND2x1": ["A", "B"],
          "NOR2x1": ["A", "B"], "AOI22x1": ["A1", "A2", "B1", "B2"], "OAI22x1": ["A1", "A2", "B1", "B2"],
          "XOR2x2": ["A", "B"]}
KINDS = {"SDFHx1": "flop", "BUFx2": "buf", "INVx1": "inv", "NAND2x1": "nand2", "NOR2x1": "nor2",
         "AOI22x1": "aoi22", "OAI22x1": "oai22", "XOR2x2": "xor2"}


def cluster(tag, left, bottom):
    cells, nets = [], {}
    for level, masters in enumerate(ROWS):
        y = bottom + 0.27 * level
        orient = "MX" if level == 0 else "R0"
        net = f"spare_{tag}_tielo_{level}"
        nets[net] = [(f"spare_{tag}_tie_{level}", "L")]
        x, used = left, {}
        for short in masters:
            if short == "TIELOx1":
                name = f"spare_{tag}_tie_{level}"
            else:
                kind = KINDS[short]
                name = f"spare_{tag}_{kind}_{used.get(kind, 0)}"
                used[kind] = used.get(kind, 0) + 1
                nets[net] += [(name, pin) for pin in INPUTS[short]]
            cells.append((tag, name, f"{short}_ASAP7_75t_R", x, y, orient))
            x += WIDTHS[short]
    return cells, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    cells, nets = cluster("c000", 10.0, 10.26)
    more_cells, more_nets = cluster("c001", 60.0, 10.26)
    cells += more_cells
    nets.update(more_nets)

    with open(os.path.join(args.out, "spares.tsv"), "w") as handle:
        handle.write("cluster\tinstance\tmaster\tx\ty\torient\n")
        for tag, name, master, x, y, orient in cells:
            handle.write(f"{tag}\t{name}\t{master}\t{x:.3f}\t{y:.3f}\t{orient}\n")

    placed = [(name, master, x + (1.0 if name == "spare_c000_buf_0" else 0.0), y, "FS" if orient == "MX" else "N")
              for _, name, master, x, y, orient in cells if name != "spare_c001_nand2_1"]
    placed.append(("far_logic", "INVx2_ASAP7_75t_R", 90.0, 90.0, "N"))
    nets["stray"] = [("spare_c000_inv_0", "Y"), ("far_logic", "A")]
    for net in nets.values():
        net[:] = [member for member in net if member[0] != "spare_c001_nand2_1"]

    with open(os.path.join(args.out, "spares_bad.def"), "w") as handle:
        handle.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN pimc ;\n")
        handle.write("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 100000 100000 ) ;\n")
        handle.write(f"COMPONENTS {len(placed)} ;\n")
        for name, master, x, y, orient in placed:
            handle.write(f"    - {name} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) {orient} ;\n")
        handle.write("END COMPONENTS\n")
        handle.write(f"NETS {len(nets)} ;\n")
        for net, members in nets.items():
            pins = " ".join(f"( {inst} {pin} )" for inst, pin in members)
            handle.write(f"    - {net} {pins} + USE SIGNAL ;\n")
        handle.write("END NETS\nEND DESIGN\n")


if __name__ == "__main__":
    main()
