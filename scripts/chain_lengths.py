#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# chain_lengths.py : scan chain lengths traced in a netlist
# ---------------------------------------------------------------------------
# Prints one +lengthN=L argument a chain for the scan shift testbench, L being
# the flops from scan_in[N] to scan_out[N] of the netlist that is simulated.
# Fails unless exactly eight chains trace whole.
import argparse
import sys

from bad_inputs import SCAN_DEFAULTS, Netlist, NetlistError, trace_chain

CHAINS = 8

parser = argparse.ArgumentParser(description="Scan chain lengths of a stitched netlist")
parser.add_argument("netlist")
args = parser.parse_args()

try:
    with open(args.netlist) as handle:
        netlist = Netlist(handle.read())
    options = argparse.Namespace(**SCAN_DEFAULTS)
    lengths = [len(trace_chain(netlist, chain, options)) for chain in range(CHAINS)]
    extra = f"{options.scan_in}[{CHAINS}]"
    if extra in netlist.readers:
        raise NetlistError(f"the netlist has {extra}, more than {CHAINS} chains")
except (OSError, NetlistError) as error:
    sys.exit(f"chain_lengths: {args.netlist}: {error}")

print(" ".join(f"+length{chain}={length}" for chain, length in enumerate(lengths)))
