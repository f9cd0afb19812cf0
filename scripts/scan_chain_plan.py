#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chain_plan.py : chain lengths and inversions as plusargs
# ----------------------------------------------------------------------------
"""Prints the plusargs of the scan shift testbench: the number of flops and
the inversion at the output port of every chain.

Usage: scan_chain_plan.py slice SLICE_CHAINS.txt
       scan_chain_plan.py top SLICE_CHAINS.txt TOP_STITCH.log
"""

import re
import sys

SLICE_CHAINS = 4
SPINE_FIRST = 32
SPINE_CHAINS = 8


def slice_chains(path):
    flops = {}
    invert = {}
    with open(path) as record:
        for line in record:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"scan_chain_plan: {path}: unparsed line: {line.rstrip()}")
            chain, kind = int(fields[0]), fields[2]
            if kind == "flop":
                flops[chain] = flops.get(chain, 0) + 1
            elif kind == "port":
                invert[chain] = int(fields[4])
            elif kind != "latch":
                sys.exit(f"scan_chain_plan: {path}: unknown kind {kind}")
    if sorted(flops) != list(range(SLICE_CHAINS)) or sorted(invert) != list(range(SLICE_CHAINS)):
        sys.exit(f"scan_chain_plan: {path}: expected chains 0 to {SLICE_CHAINS - 1} with their ports")
    return [(flops[chain], invert[chain]) for chain in range(SLICE_CHAINS)]


# Spine chains have no lockup latch, so each flop inverts once.
def spine_chains(path):
    found = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"chain (\d+): (\d+) flops", line)
            if match:
                found[int(match.group(1))] = int(match.group(2))
    wanted = list(range(SPINE_FIRST, SPINE_FIRST + SPINE_CHAINS))
    if sorted(found) != wanted:
        sys.exit(f"scan_chain_plan: {path}: expected chains {wanted[0]} to {wanted[-1]}, found {sorted(found)}")
    return [(found[chain], found[chain] % 2) for chain in wanted]


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "slice":
        chains = slice_chains(sys.argv[2])
    elif len(sys.argv) == 4 and sys.argv[1] == "top":
        chains = slice_chains(sys.argv[2]) * 8 + spine_chains(sys.argv[3])
    else:
        sys.exit(__doc__)
    print(" ".join(f"+length_{chain}={length} +invert_{chain}={invert}"
                   for chain, (length, invert) in enumerate(chains)))


if __name__ == "__main__":
    main()
