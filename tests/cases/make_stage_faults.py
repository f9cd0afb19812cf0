#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_stage_faults.py : L2 output stage copies with one fault
# ----------------------------------------------------------------------------
"""Writes copies of the 950 MHz grade's rop_flush_gather.sv, each with one
fault planted in the L2 output stage, for the top testbench to fail on. The
faults are:

  select_frozen      the select copies do not move on a pop, so the same
                     line is offered again
  write_when_full    an entry is written while the stage is full, over the
                     line held at the pins
  push_meets_pop     occupancy drops a line that enters the stage in the
                     cycle in which another leaves
  select_copy_reset  one select copy leaves reset pointing at the other
                     entry, so bits 31:0 come from the wrong line
  valid_withdrawn    l2_valid falls while a line waits and l2_ready is low
  full_at_one        the stage counts itself full with one line
  credit_early       the credit returns when a line shows at the pins rather
                     than when it leaves the stage
  credit_lost        the credit of a line that empties the stage is lost
  monitor_missed     the latency monitor misses a line that shows behind a
                     pop, so it pairs later lines with earlier reads

Each copy is OUT_DIR/FAULT/rop_flush_gather.sv. With no FAULT named, every
fault is written.

Usage: make_stage_faults.py GATHER.sv OUT_DIR [FAULT...]
"""

import os
import sys

FAULTS = {
    "select_frozen": (
        "      stage_select <= ~stage_select;\n",
        "      stage_select <= stage_select;\n"),
    "write_when_full": (
        "      if (take && (stage_write_ptr == 1'(e))) begin\n",
        "      if ((arrive_valid || !fifo_empty) && (stage_write_ptr == 1'(e))) begin\n"),
    "push_meets_pop": (
        "      l2_valid     <= stage_full || take;\n",
        "      l2_valid     <= stage_full;\n"),
    "select_copy_reset": (
        "      stage_select <= '0;\n",
        "      stage_select <= SELECT_COPIES'(1);\n"),
    "valid_withdrawn": (
        "      l2_valid     <= l2_valid || take;\n",
        "      l2_valid     <= stage_full || take;\n"),
    "full_at_one": (
        "      stage_full   <= stage_full || (l2_valid && take);\n",
        "      stage_full   <= stage_full || take;\n"),
    "credit_early": (
        "      fifo_credit <= line_left;\n",
        "      fifo_credit <= shown;\n"),
    "credit_lost": (
        "      fifo_credit <= line_left;\n",
        "      fifo_credit <= line_left && l2_valid;\n"),
    "monitor_missed": (
        "  assign shown     = l2_valid && (!valid_last || line_left);\n",
        "  assign shown     = l2_valid && !valid_last;\n"),
}


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    source, out_dir = sys.argv[1:3]
    names = sys.argv[3:] or list(FAULTS)
    unknown = [name for name in names if name not in FAULTS]
    if unknown:
        sys.exit(f"make_stage_faults: unknown fault {', '.join(unknown)}\n{__doc__}")

    with open(source) as handle:
        text = handle.read()

    for name in names:
        original, faulty = FAULTS[name]
        found = text.count(original)
        if found != 1:
            sys.exit(f"make_stage_faults: {name}: expected one match in {source}, found {found}")
        folder = os.path.join(out_dir, name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "rop_flush_gather.sv"), "w") as copy:
            copy.write(text.replace(original, faulty))
        print(f"{name} planted under {folder}")


if __name__ == "__main__":
    main()
