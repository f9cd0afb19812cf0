#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_fault_rtl.py : RTL copy with one planted fault
# ----------------------------------------------------------------------------
"""Copies the RTL files with one fault planted, for the four-state test to
fail on. The faults are:

  unreset      sh_req_valid of rop_reorder loses its reset, so every slice
               drives an unknown request valid until its first load
  stale_read   the blend reads the stored word of an unwritten pixel
               instead of the slot's clear value, so a masked first write
               keeps a stale or unknown channel (design review D5)

Usage: make_fault_rtl.py FAULT OUT_DIR RTL.sv...
"""

import os
import re
import sys

FAULTS = {
    "unreset": ("rop_reorder.sv", r"^\s*sh_req_valid\s*<=\s*1'b0\s*;\s*\n", ""),
    "stale_read": ("rop_tile_buffer.sv",
                   r"assign stored = hold_written\[pixel\] \? (stored_word\[32\*pixel \+: 32\]) : hold_clear;",
                   r"assign stored = \1;"),
}


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in FAULTS:
        sys.exit(__doc__)
    fault, out_dir = sys.argv[1:3]
    target, pattern, replacement = FAULTS[fault]
    os.makedirs(out_dir, exist_ok=True)
    planted = 0
    for path in sys.argv[3:]:
        with open(path) as source:
            text = source.read()
        if os.path.basename(path) == target:
            text, planted = re.subn(pattern, replacement, text, flags=re.M)
        with open(os.path.join(out_dir, os.path.basename(path)), "w") as copy:
            copy.write(text)
    if planted != 1:
        sys.exit(f"make_fault_rtl: {fault}: expected one match in {target}, found {planted}")
    print(f"{fault} planted in {target} under {out_dir}")


if __name__ == "__main__":
    main()
