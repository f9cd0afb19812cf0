#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad_slice_def.py : placed slice DEF with known floorplan faults
# ----------------------------------------------------------------------------
"""Copies a placed rop_slice DEF with faults that the floorplan check must
report, and prints the names of the checks that must fail.

Usage: make_bad_slice_def.py PLACED.def BAD.def
"""

import re
import sys

# check that must fail: fault planted
FAULTS = {
    "macro_legality": "u_tile_ram_0 moved 20 um down onto u_tile_ram_1",
    "macro_orientation": "u_dispatch_ram turned from MY (FN) to R0 (N)",
    "pin_sides": "sh_req_valid moved to the spine (east) edge",
    "scan_flops": "SE of the first three scan flops left unconnected",
    "scan_chains": "SI of one scan flop left unconnected, which breaks its chain",
}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    with open(sys.argv[1]) as source:
        lines = source.read().split("\n")

    die = next(line for line in lines if line.startswith("DIEAREA"))
    die_width = int(re.findall(r"-?\d+", die)[2])
    done = set()
    loose = 0
    in_pin = False

    for number, line in enumerate(lines):
        tile = re.match(r"(\s*- u_tile_ram_0\.u_macro \S+ \+ \w+ \( )(\d+) (\d+)( \) \w+ ;)", line)
        if tile:
            y = int(tile.group(3)) - 20000
            lines[number] = f"{tile.group(1)}{tile.group(2)} {y}{tile.group(4)}"
            done.add("macro_legality")
            continue
        if re.match(r"\s*- u_dispatch_ram\.u_macro ", line):
            lines[number] = re.sub(r"\) FN ;", ") N ;", line)
            done.add("macro_orientation")
            continue
        if re.match(r"\s*- sh_req_valid \+ NET", line):
            in_pin = True
            continue
        if in_pin and ("+ PLACED" in line or "+ FIXED" in line):
            lines[number] = re.sub(r"\( -?\d+ (-?\d+) \)", lambda m: f"( {die_width - 35} {m.group(1)} )", line)
            in_pin = False
            done.add("pin_sides")
            continue
        if "scan_chains" not in done and re.search(r"\( \S+ SI \)", line):
            lines[number] = re.sub(r" \( \S+ SI \)", "", line, count=1)
            done.add("scan_chains")
            continue
        if loose < 3 and re.search(r"\( \S+ SE \)", line):
            lines[number] = re.sub(r" \( \S+ SE \)", "", line, count=1)
            loose += 1
            if loose == 3:
                done.add("scan_flops")

    missing = [fault for fault in FAULTS if fault not in done]
    if missing:
        sys.exit(f"make_bad_slice_def: could not plant {' '.join(missing)}")
    with open(sys.argv[2], "w") as target:
        target.write("\n".join(lines))
    print(" ".join(FAULTS))


if __name__ == "__main__":
    main()
