#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# patch_table.py : reader of a metal-only change's patch table
# ---------------------------------------------------------------------------
# Names are read without Verilog or DEF escapes, as the layout checks
# compare them.

HEADER = ["instance", "cell", "pin", "net", "part"]
SPARE_PREFIX = "spare_"


class PatchError(Exception):
    pass


def plain(name):
    return name.strip().replace("\\", "")


def read_patch(path):
    """Map (instance, pin) to (cell, net), for every row of the table."""
    rows = {}
    cells = {}
    try:
        handle = open(path)
    except OSError as error:
        raise PatchError(f"cannot read the patch table: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise PatchError(f"patch table {path} has the header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER) or not all(field.strip() for field in fields[:4]):
                raise PatchError(f"patch table {path} line {number} is not understood")
            instance, cell, pin, net = (plain(field) for field in fields[:4])
            if (instance, pin) in rows:
                raise PatchError(f"patch table {path} line {number} repeats {instance} pin {pin}")
            if cells.setdefault(instance, cell) != cell:
                raise PatchError(f"patch table {path} line {number} gives {instance} as {cell}, "
                                 f"an earlier line as {cells[instance]}")
            rows[instance, pin] = (cell, net)
    if not rows:
        raise PatchError(f"patch table {path} lists no pin")
    return rows


def used_spares(rows):
    """Spare cells that the table names, with their cell."""
    return {instance: cell for (instance, _), (cell, _) in rows.items() if instance.startswith(SPARE_PREFIX)}
