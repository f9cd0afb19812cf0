#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_utilization.py : slice utilization from its layout
# ----------------------------------------------------------------------------
"""Utilization of a placed or routed rop_slice: cells, taps and macros over
the core, where fill and decap cells do not count and the core is the
bounding box of the rows.

Usage: check_utilization.py SLICE.def LEF...
"""

import sys

from layout_reading import PHYSICAL_ONLY, TAP, Def, fail_input, lef_sizes, verdict

TARGET = 53.0
BELOW = 1.0
ABOVE = 5.0
ROW_HEIGHT = 0.27


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    layout = Def("utilization", sys.argv[1])
    sizes = lef_sizes("utilization", sys.argv[2:])

    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for name, master, *_ in layout.components:
        if master not in sizes:
            fail_input("utilization", f"no LEF size for {master} ({name})")
        if PHYSICAL_ONLY.match(master):
            continue
        width, height, lef_class = sizes[master]
        kind = "macros" if lef_class == "BLOCK" else "taps" if TAP.match(master) else "cells"
        areas[kind] += width * height

    x0, y0, x1, y1 = layout.core(ROW_HEIGHT)
    core = (x1 - x0) * (y1 - y0)
    used = 100.0 * sum(areas.values()) / core
    print(f"FIGURE slice_utilization_pct {used:.2f}")
    text = (f"{used:.1f}% of a {x1 - x0:.3f} x {y1 - y0:.3f} um core (target {TARGET:.0f}%, "
            f"window {TARGET - BELOW:.0f} to {TARGET + ABOVE:.0f}%): cells {areas['cells']:.1f}, "
            f"taps {areas['taps']:.1f}, macros {areas['macros']:.1f} um2")
    sys.exit(verdict("utilization", TARGET - BELOW <= used <= TARGET + ABOVE, text))


if __name__ == "__main__":
    main()
