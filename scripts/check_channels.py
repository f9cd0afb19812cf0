#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_channels.py : channel widths between slices in the top
# ----------------------------------------------------------------------------
"""Widths of the plain channels between vertically adjacent rop_slice
instances in the top's DEF. The spine between the two columns is not a
plain channel and is only reported.

Usage: check_channels.py TOP.def SLICE.lef
"""

import sys

from layout_reading import Def, fail_input, lef_sizes, verdict

LIMIT = 10.0
MASTER = "rop_slice"
SLICES = 8


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    layout = Def("channels", sys.argv[1])
    sizes = lef_sizes("channels", [sys.argv[2]])
    if MASTER not in sizes:
        fail_input("channels", f"no {MASTER} in {sys.argv[2]}")
    width, height, _ = sizes[MASTER]

    boxes = {}
    for name, master, x, y, orient in layout.components:
        if master == MASTER:
            turned = orient in ("E", "W", "FE", "FW")
            w, h = (height, width) if turned else (width, height)
            boxes[name] = (x, y, x + w, y + h)
    if len(boxes) != SLICES:
        fail_input("channels", f"{len(boxes)} instances of {MASTER}, expected {SLICES}")

    # channels between a slice and the next one below it in its column
    channels = []
    for upper, (ux0, uy0, ux1, uy1) in boxes.items():
        below = [(uy0 - ly1, lower) for lower, (lx0, ly0, lx1, ly1) in boxes.items()
                 if lower != upper and lx0 < ux1 and ux0 < lx1 and ly1 <= uy1 and ly0 < uy0]
        if below:
            gap, lower = min(below)
            channels.append((gap, upper, lower))
    columns = {box[0] for box in boxes.values()}
    expected = SLICES - len(columns)
    if len(channels) != expected:
        fail_input("channels", f"{len(channels)} channels found between {SLICES} slices in "
                               f"{len(columns)} columns, expected {expected}")

    for gap, upper, lower in sorted(channels, key=lambda entry: entry[1]):
        print(f"      channel {upper} over {lower}: {gap:.3f} um")
    west = min(boxes.values())
    east = max(boxes.values())
    print(f"      spine between columns: {east[0] - west[2]:.3f} um")

    widest = max(gap for gap, *_ in channels)
    narrowest = min(gap for gap, *_ in channels)
    print(f"FIGURE channel_width_max_um {widest:.3f}")
    text = f"{len(channels)} channels from {narrowest:.3f} to {widest:.3f} um (at most {LIMIT:.0f} um, no overlap)"
    sys.exit(verdict("channels", 0.0 <= narrowest and widest <= LIMIT, text))


if __name__ == "__main__":
    main()
