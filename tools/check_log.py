#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_log.py : fails a layout run on constraint and supply faults
# ---------------------------------------------------------------------------
"""Read a laypnr log and fail on the faults that CI must catch.

Faults: an unconstrained endpoint that no set_max_delay bounds, an SDC
object that matched nothing, an SDC command that did nothing, an illegal
placement and a supply net in pieces.
"""

import re
import sys

NOTHING_MATCHED = re.compile(r"\[WARNING STA-0(36[0-9]|471)\]|\bnot found\.$")
ILLEGAL = re.compile(r"\[ERROR DPL-|check_placement.*(fail|violation)", re.IGNORECASE)
SUPPLY = re.compile(r"\[ERROR PSM-|\[WARNING PSM-9098\]")
UNCONSTRAINED = re.compile(r"^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.")
BOUNDED = re.compile(r"^place: bounded by set_max_delay: (\S+)")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_log.py LOG")
    with open(sys.argv[1]) as handle:
        lines = handle.read().splitlines()

    faults, bounded, unconstrained = [], set(), []
    listing = False
    for line in lines:
        if listing:
            if line.startswith("  "):
                unconstrained.append(line.strip())
                continue
            listing = False
        match = UNCONSTRAINED.match(line)
        if match:
            listing = True
            continue
        match = BOUNDED.match(line)
        if match:
            bounded.add(match.group(1))
        if NOTHING_MATCHED.search(line):
            faults.append(f"constraint matches nothing: {line.strip()}")
        if ILLEGAL.search(line):
            faults.append(f"illegal placement: {line.strip()}")
        if SUPPLY.search(line):
            faults.append(f"supply: {line.strip()}")

    for pin in unconstrained:
        if pin not in bounded:
            faults.append(f"unconstrained endpoint: {pin}")

    for fault in faults[:40]:
        print(f"check_log: {fault}")
    if faults:
        sys.exit(f"check_log: {len(faults)} faults in {sys.argv[1]}")
    print(f"check_log: {sys.argv[1]} clean ({len(unconstrained)} endpoints bounded by set_max_delay alone)")


if __name__ == "__main__":
    main()
