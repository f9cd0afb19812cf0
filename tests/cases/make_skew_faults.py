#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_skew_faults.py : reorder unit with a late retire, for the skewed tiles
# ----------------------------------------------------------------------------
"""Writes a copy of rop_reorder.sv with one planted fault, on which the
corrected check of the skewed tiles (tbfix/rop_top_tb_skew_bound.patch) must
fail by its retire bound rather than by its steer model:

  late_retire  in every slice, the phase-0 slot that follows the retire of
               reorder entry 64 is skipped, so that about one quad in 128
               retires one slot later than the retire rule allows. The
               responses and the rasterizer side are unchanged, because the
               lead grows by two cycles and the queue has room for it.

Usage: make_skew_faults.py RTL_DIR OUT_DIR
Writes OUT_DIR/late_retire/rop_reorder.sv and exits 2 when the statement to
change is not found exactly once.
"""
import os
import re
import sys

PATTERN = (r"^(  assign retire_quad   = head_ready && !phase && retire_open && "
           r"!marker_next_at_head);\n")
REPLACEMENT = r"""  // planted fault late_retire: the slot after the retire of entry 64 is lost
  logic [1:0] fault_after_64;
  always_ff @(posedge clk) begin
    if (rst) begin
      fault_after_64 <= 2'b00;
    end else begin
      fault_after_64 <= {fault_after_64[0], retire_quad && (head[6:0] == 7'd64)};
    end
  end
\1 && !fault_after_64[1];
"""


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    rtl_dir, out_dir = sys.argv[1:]
    source = os.path.join(rtl_dir, "rop_reorder.sv")
    try:
        text = open(source).read()
    except OSError as error:
        print(f"FAIL  make_skew_faults: {error}")
        sys.exit(2)
    text, count = re.subn(PATTERN, REPLACEMENT, text, flags=re.M)
    if count != 1:
        print(f"FAIL  make_skew_faults: the retire statement is found {count} times in {source}, not once")
        sys.exit(2)
    target = os.path.join(out_dir, "late_retire")
    os.makedirs(target, exist_ok=True)
    with open(os.path.join(target, "rop_reorder.sv"), "w") as out:
        out.write(text)
    print(os.path.join(target, "rop_reorder.sv"))


if __name__ == "__main__":
    main()
