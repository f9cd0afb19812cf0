#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_skew_faults.py : reorder unit with a late retire, for the skewed tiles
# ----------------------------------------------------------------------------
"""Writes copies of rop_reorder.sv, each with one planted fault, on which
the corrected check of the skewed tiles (tbfix/rop_top_tb_skew_bound.patch)
must fail by the rule named, and by no rule before it in the flow:

  late_retire      retire rule: in every slice, the phase-0 slot that
                   follows the retire of reorder entry 64 is skipped, so
                   that about one quad in 128 retires one slot later than
                   the retire rule allows. The responses and the rasterizer
                   side are unchanged, because the lead grows by two cycles
                   and the queue has room for it.
  late_allocation  request rule: in every slice, the quad for reorder entry
                   40 waits one cycle at the head of the ingress FIFO, so it
                   and the records behind it are allocated, and requested,
                   one cycle later than the allocation rule gives. The
                   rasterizer side is unchanged.

Usage: make_skew_faults.py RTL_DIR OUT_DIR
Writes OUT_DIR/FAULT/rop_reorder.sv for each fault, prints their paths, and
exits 2 when a statement to change is not found exactly once.
"""
import os
import re
import sys

FAULTS = {
    "late_retire": (
        r"^(  assign retire_quad   = head_ready && !phase && retire_open && "
        r"!marker_next_at_head);\n",
        r"""  // planted fault late_retire: the slot after the retire of entry 64 is lost
  logic [1:0] fault_after_64;
  always_ff @(posedge clk) begin
    if (rst) begin
      fault_after_64 <= 2'b00;
    end else begin
      fault_after_64 <= {fault_after_64[0], retire_quad && (head[6:0] == 7'd64)};
    end
  end
\1 && !fault_after_64[1];
"""),
    "late_allocation": (
        r"^(  assign allocate_quad   = head_valid && head_is_quad && !queue_full &&\n"
        r"                           request_room && !word_conflict);\n",
        r"""  // planted fault late_allocation: the quad for entry 40 waits one cycle
  logic fault_waited;
  always_ff @(posedge clk) begin
    if (rst) begin
      fault_waited <= 1'b0;
    end else begin
      fault_waited <= head_valid && head_is_quad && (tail[6:0] == 7'd40) && !allocate_quad;
    end
  end
\1 &&
                           ((tail[6:0] != 7'd40) || fault_waited);
"""),
}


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
    for fault, (pattern, replacement) in FAULTS.items():
        changed, count = re.subn(pattern, replacement, text, flags=re.M)
        if count != 1:
            print(f"FAIL  make_skew_faults: the statement of {fault} is found {count} times in {source}, not once")
            sys.exit(2)
        target = os.path.join(out_dir, fault)
        os.makedirs(target, exist_ok=True)
        with open(os.path.join(target, "rop_reorder.sv"), "w") as out:
            out.write(changed)
        print(os.path.join(target, "rop_reorder.sv"))


if __name__ == "__main__":
    main()
