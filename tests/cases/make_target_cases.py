#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_target_cases.py : bad inputs for the target checks
# ----------------------------------------------------------------------------
"""Writes one small input for each target check that the check must fail
on, and prints one line for each: file, check and fault.

Usage: make_target_cases.py OUT_DIR
"""

import json
import os
import sys

HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN {design} ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( {width} {height} ) ;
"""


def def_text(design, width, height, rows, components):
    text = HEADER.format(design=design, width=width, height=height)
    for number, y in enumerate(rows):
        text += f"ROW ROW_{number} asap7sc7p5t 0 {y} N DO {width // 54} BY 1 STEP 54 0 ;\n"
    text += f"COMPONENTS {len(components)} ;\n"
    for name, master, x, y, orient in components:
        text += f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;\n"
    return text + "END COMPONENTS\nEND DESIGN\n"


def write(path, text):
    with open(path, "w") as out:
        out.write(text)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    cases = []

    # a slice core of 100 x 100 um holding one macro and a few cells
    components = [("u_tile_ram_0", "fakeregfile_128x64", 10000, 10000, "N")]
    components += [(f"u_cell_{n}", "INVx1_ASAP7_75t_L", 60000 + 162 * n, 270, "N") for n in range(20)]
    write(f"{out}/utilization_low.def", def_text("rop_slice", 99792, 99900, range(0, 99900, 270), components))
    cases.append(("utilization_low.def", "utilization", "core far larger than the cells and macros need"))

    # an ECO that adds 11% of used area to a start layout at 55%
    start = [(f"u_cell_{n}", "INVx1_ASAP7_75t_L", 162 * (n % 100), 270 * (n // 100), "N") for n in range(550)]
    grown = start + [(f"eco1_{n}", "INVx1_ASAP7_75t_L", 162 * (n % 100), 270 * (6 + n // 100), "N")
                     for n in range(60)]
    write(f"{out}/utilization_eco_start.def", def_text("rop_slice", 16200, 2700, range(0, 2700, 270), start))
    write(f"{out}/utilization_eco_grown.def", def_text("rop_slice", 16200, 2700, range(0, 2700, 270), grown))
    cases.append(("utilization_eco_grown.def", "utilization", "an ECO adding 11% of used area"))

    # half the logic cells SLVT, taps and fill not counted
    components = [(f"u_cell_{n}", f"INVx1_ASAP7_75t_{'SL' if n % 2 else 'L'}", 540 * n, 0, "N") for n in range(10)]
    components += [("TAP_0", "TAPCELL_ASAP7_75t_L", 10000, 0, "N"), ("FILLER_0", "FILLER_ASAP7_75t_L", 12000, 0, "N")]
    write(f"{out}/vt_mix_slvt.def", def_text("rop_top", 20034, 540, [0, 270], components))
    cases.append(("vt_mix_slvt.def", "vt_mix", "5 of 10 cells SLVT"))

    # rows of slices 90 um apart, which leaves 12.24 um channels
    components = []
    for row, y in enumerate((270000, 180000, 90000, 0)):
        components.append((f"u_slice_{2 * row}", "rop_slice", 4320, y, "N"))
        components.append((f"u_slice_{2 * row + 1}", "rop_slice", 143262, y, "FN"))
    write(f"{out}/channels_wide.def", def_text("rop_top", 246510, 347760, [0], components))
    write(f"{out}/rop_slice_outline.lef",
          "VERSION 5.8 ;\nMACRO rop_slice\n  CLASS BLOCK ;\n  SIZE 98.928 BY 77.76 ;\nEND rop_slice\nEND LIBRARY\n")
    cases.append(("channels_wide.def", "channels", "slices 90 um apart in y, channels of 12.24 um"))

    # slice 5 one cycle later than the others
    lines = ["FIGURE pixels_per_cycle 16.000"]
    lines += [f"FIGURE flush_latency_slice_{s} {10 if s == 5 else 9}" for s in range(8)]
    lines += ["FIGURE flush_latency_min 9", "FIGURE flush_latency_max 10", "BENCH PASS"]
    write(f"{out}/flush_latency_unequal.log", "\n".join(lines) + "\n")
    cases.append(("flush_latency_unequal.log", "flush_latency", "slice 5 at 10 cycles, the rest at 9"))

    # drops of 0.4% and 2.8%, each within its level's share, 3.2% together
    for level, drop in (("rop_slice", 0.4), ("rop_top", 2.8)):
        report = {"name": level, "top": level, "verdict": "PASS", "figures": {"ir_drop_pct": drop}}
        write(f"{out}/ir_drop_{level}.json", json.dumps(report, indent=1) + "\n")
    cases.append(("ir_drop_rop_slice.json ir_drop_rop_top.json", "ir_drop", "0.4% plus 2.8%"))

    # slice registers 250 ps later inside the slice than the routed slice has
    lines = ["FIGURE port_insertion_rop_slice_clk_early_ps 400.0",
             "FIGURE port_insertion_rop_slice_clk_late_ps 410.0"]
    write(f"{out}/port_clock_late_slice.log", "\n".join(lines) + "\n")
    cases.append(("port_clock_late_slice.log", "port_clock", "slice insertion delay of 400 to 410 ps"))

    for files, check, fault in cases:
        print(f"{check:<14} {fault:<48} {files}")


if __name__ == "__main__":
    main()
