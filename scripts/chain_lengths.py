#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# chain_lengths.py : scan chain lengths from the stitching log
# ---------------------------------------------------------------------------
# Prints one +lengthN=L argument a chain for the scan shift testbench, and
# fails unless exactly eight chains were stitched.
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: chain_lengths.py PLACE_LOG")

chains = {}
for line in open(sys.argv[1]):
    match = re.match(r"scan: chain (\d+),\s+(\d+) flops", line)
    if match:
        chains[int(match[1])] = int(match[2])

if sorted(chains) != list(range(8)):
    sys.exit(f"chain_lengths: expected chains 0 to 7 in {sys.argv[1]}, found {sorted(chains)}")

print(" ".join(f"+length{chain}={length}" for chain, length in sorted(chains.items())))
