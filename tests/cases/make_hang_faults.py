#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_hang_faults.py : RTL file copies with one fault that hangs
# ----------------------------------------------------------------------------
"""Writes copies of one RTL file of the 950 MHz grade, each with one fault
after which work stays outstanding for ever, for a testbench watchdog to
fire on. The faults are:

  requests_stopped  rop_reorder.sv: sh_req_valid never rises, so no quad is
                    sent to its core and none retires

Each copy is OUT_DIR/FAULT/FILE. With no FAULT named, every fault is
written.

Usage: make_hang_faults.py RTL_DIR OUT_DIR [FAULT...]
"""

import os
import sys

FAULTS = {
    "requests_stopped": (
        "rop_reorder.sv",
        "      sh_req_valid <= (request_count != 2'd0);\n",
        "      sh_req_valid <= 1'b0;\n"),
}


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    rtl_dir, out_dir = sys.argv[1:3]
    names = sys.argv[3:] or list(FAULTS)
    unknown = [name for name in names if name not in FAULTS]
    if unknown:
        sys.exit(f"make_hang_faults: unknown fault {', '.join(unknown)}\n{__doc__}")

    for name in names:
        file, original, faulty = FAULTS[name]
        source = os.path.join(rtl_dir, file)
        with open(source) as handle:
            text = handle.read()
        found = text.count(original)
        if found != 1:
            sys.exit(f"make_hang_faults: {name}: expected one match in {source}, found {found}")
        folder = os.path.join(out_dir, name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, file), "w") as copy:
            copy.write(text.replace(original, faulty))
        print(f"{name} planted under {folder}")


if __name__ == "__main__":
    main()
