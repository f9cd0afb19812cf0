#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_utilization.py : slice utilization from its layout
# ----------------------------------------------------------------------------
"""Utilization of a placed or routed rop_slice: cells, taps and macros over
the core, where fill and decap cells do not count and the core is the
bounding box of the rows.

The specification's target holds at RTL freeze. A functional ECO keeps the
outline of the layout that it starts from and adds its cells to it, so with
--eco START.def the window applies to the start layout, and the ECO'd layout
must keep its core and add at most ECO_GROWTH of its used area: the plan of
release 1.2 puts its change near 5% of the slice.

Usage: check_utilization.py SLICE.def LEF...
       check_utilization.py --eco START.def SLICE.def LEF...
"""

import sys

from layout_reading import PHYSICAL_ONLY, TAP, Def, fail_input, lef_sizes, verdict

TARGET = 53.0
BELOW = 1.0
ABOVE = 5.0
ROW_HEIGHT = 0.27
ECO_GROWTH = 5.0


def used_area(path, sizes):
    """Core box and the areas of cells, taps and macros of one layout."""
    layout = Def("utilization", path)
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for name, master, *_ in layout.components:
        if master not in sizes:
            fail_input("utilization", f"no LEF size for {master} ({name})")
        if PHYSICAL_ONLY.match(master):
            continue
        width, height, lef_class = sizes[master]
        kind = "macros" if lef_class == "BLOCK" else "taps" if TAP.match(master) else "cells"
        areas[kind] += width * height
    return layout.core(ROW_HEIGHT), areas


def window_verdict(label, box, areas):
    x0, y0, x1, y1 = box
    used = 100.0 * sum(areas.values()) / ((x1 - x0) * (y1 - y0))
    text = (f"{label}{used:.1f}% of a {x1 - x0:.3f} x {y1 - y0:.3f} um core (target {TARGET:.0f}%, "
            f"window {TARGET - BELOW:.0f} to {TARGET + ABOVE:.0f}%): cells {areas['cells']:.1f}, "
            f"taps {areas['taps']:.1f}, macros {areas['macros']:.1f} um2")
    return used, verdict("utilization", TARGET - BELOW <= used <= TARGET + ABOVE, text)


def main():
    args = sys.argv[1:]
    start = None
    if args[:1] == ["--eco"]:
        if len(args) < 2:
            sys.exit(__doc__)
        start, args = args[1], args[2:]
    if len(args) < 2:
        sys.exit(__doc__)
    sizes = lef_sizes("utilization", args[1:])
    box, areas = used_area(args[0], sizes)

    if start is None:
        used, status = window_verdict("", box, areas)
        print(f"FIGURE slice_utilization_pct {used:.2f}")
        sys.exit(status)

    start_box, start_areas = used_area(start, sizes)
    _, status = window_verdict("at RTL freeze (start of the ECO): ", start_box, start_areas)
    same_core = all(abs(a - b) < 1e-6 for a, b in zip(box, start_box))
    status |= verdict("utilization", same_core,
                      "ECO'd core " + ("equals" if same_core else "differs from") + " the start's: "
                      + " ".join(f"{v:.3f}" for v in box) + " against "
                      + " ".join(f"{v:.3f}" for v in start_box))
    x0, y0, x1, y1 = box
    used = 100.0 * sum(areas.values()) / ((x1 - x0) * (y1 - y0))
    before, after = sum(start_areas.values()), sum(areas.values())
    growth = 100.0 * (after - before) / before
    print(f"FIGURE slice_utilization_pct {used:.2f}")
    print(f"FIGURE slice_utilization_growth_pct {growth:.2f}")
    status |= verdict("utilization", -ECO_GROWTH <= growth <= ECO_GROWTH,
                      f"after the ECO {used:.1f}% ({'inside' if TARGET - BELOW <= used <= TARGET + ABOVE else 'outside'}"
                      f" the window at RTL freeze): used area {before:.1f} to {after:.1f} um2, "
                      f"{growth:+.1f}% (bound {ECO_GROWTH:.0f}%)")
    sys.exit(status)


if __name__ == "__main__":
    main()
