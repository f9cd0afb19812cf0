#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_cut_scan_netlist.py : slice netlist with one scan chain cut
# ----------------------------------------------------------------------------
"""Copies a rop_slice netlist with the scan input of one flop left open,
which breaks its chain from that flop on. The flop is the middle one of
chain 2 in the chain record. The scan shift test must fail on the copy.

Usage: make_cut_scan_netlist.py NETLIST.v SCAN_CHAINS.txt CUT.v
"""

import re
import sys

CHAIN = 2


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    netlist, record, target = sys.argv[1:]

    flops = []
    with open(record) as chains:
        for line in chains:
            fields = line.split()
            if len(fields) == 6 and fields[0] == str(CHAIN) and fields[2] == "flop":
                flops.append(fields[5].replace("\\", ""))
    if not flops:
        sys.exit(f"make_cut_scan_netlist: no flop of chain {CHAIN} in {record}")
    position = len(flops) // 2
    name = flops[position]

    with open(netlist) as source:
        text = source.read()
    instance = re.compile(r"(\s\\?" + re.escape(name) + r"\s*\([^;]*?\.SI\()([^)]*)(\))", re.S)
    text, count = instance.subn(r"\1\3", text, count=1)
    if count != 1:
        sys.exit(f"make_cut_scan_netlist: no SI pin of {name} in {netlist}")
    with open(target, "w") as out:
        out.write(text)
    print(f"chain {CHAIN} cut at position {position} of {len(flops)}: SI of {name} left open")


if __name__ == "__main__":
    main()
