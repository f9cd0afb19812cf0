#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_flush_latency.py : flush latency of each slice from the workload
# ----------------------------------------------------------------------------
"""Reads the flush latency of every slice from the log of a passing
workload run of the testbench. All eight must be equal and at most the
limit.

Usage: check_flush_latency.py WORKLOAD.log
"""

import re
import sys

from layout_reading import fail_input, read_text, verdict

LIMIT = 10
SLICES = 8


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    text = read_text("flush_latency", sys.argv[1])
    if not re.search(r"^BENCH PASS", text, re.M):
        fail_input("flush_latency", f"{sys.argv[1]} is not a passing run (no BENCH PASS line)")

    latency = {}
    for slice_number, value in re.findall(r"^FIGURE flush_latency_slice_(\d+) (\S+)", text, re.M):
        latency[int(slice_number)] = int(value)
    missing = [s for s in range(SLICES) if s not in latency]
    if missing:
        fail_input("flush_latency", f"no figure for slices {missing} in {sys.argv[1]}")

    for s in range(SLICES):
        print(f"FIGURE flush_latency_slice_{s} {latency[s]}")
    values = sorted(set(latency.values()))
    text = (f"{', '.join(str(latency[s]) for s in range(SLICES))} cycles for slices 0 to 7 "
            f"(all equal, at most {LIMIT})")
    sys.exit(verdict("flush_latency", len(values) == 1 and values[0] <= LIMIT, text))


if __name__ == "__main__":
    main()
