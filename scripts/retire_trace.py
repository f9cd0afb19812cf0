#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# retire_trace.py : blend slots of the skewed tiles against the retire rule
# ----------------------------------------------------------------------------
"""Reads the log of the retire-trace copy of rop_top_tb
(tests/hazard/rop_top_tb_retire_trace.patch) for one +test=hazard run and
prints, for every slice:

  * each blend slot lost while its quad was already allocated, with the
    quad's allocation, request, response and retire cycles and its lead
    (slot minus allocation);
  * the last retire of each skewed tile, the latest over the slices, and the
    step of that latest from tile to tile;
  * the rule check: every quad must retire in the first phase-0 cycle at or
    after both the slot that follows the previous retire and the cycle in
    which its response is visible (two cycles after sh_rsp_valid). The check
    fails when one retire lies elsewhere.

Exit 0 when the rule check passes, 1 when a retire breaks it, 2 when the log
cannot be read (no trace, no start line, an event for an unknown entry, or a
retire out of allocation order).

Usage: retire_trace.py LOG
"""
import collections
import re
import sys

TILES = 10
QUADS_A_TILE = 96


def fail(message):
    print(f"FAIL  retire_trace: {message}")
    sys.exit(2)


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    start = re.search(r"^SKEW start cycle (\d+)$", text, re.M)
    if not start:
        fail(f"{path}: no 'SKEW start cycle' line")
    events = collections.defaultdict(list)
    for line in text.splitlines():
        if not line.startswith("EV "):
            continue
        fields = line.split()
        if len(fields) < 5 or fields[2] not in "AQSRM" or not all(f.isdigit() for f in fields[3:]):
            fail(f"{path}: unreadable line '{line}'")
        events[int(fields[1])].append((fields[2], [int(f) for f in fields[3:]]))
    if sorted(events) != list(range(8)):
        fail(f"{path}: events of slices {sorted(events)}, not 0 to 7")
    return int(start.group(1)), events


def quads_of(slice_events, slice_number):
    quads = []
    open_entries = {}
    retired = 0
    for kind, values in slice_events:
        if kind == "A":
            quad = {"A": values[0], "entry": values[1]}
            quads.append(quad)
            open_entries[values[1]] = quad
        elif kind in "QS":
            if values[1] not in open_entries:
                fail(f"slice {slice_number}: {kind} for entry {values[1]} that was never allocated")
            open_entries[values[1]][kind] = values[0]
        elif kind == "R":
            if retired >= len(quads) or quads[retired]["entry"] != values[1]:
                fail(f"slice {slice_number}: retire of entry {values[1]} at {values[0]} out of allocation order")
            quads[retired]["R"] = values[0]
            retired += 1
    if retired != TILES * QUADS_A_TILE:
        fail(f"slice {slice_number}: {retired} retires, not {TILES * QUADS_A_TILE}")
    for index, quad in enumerate(quads):
        if "S" not in quad or "Q" not in quad:
            fail(f"slice {slice_number}: quad {index} has no request or response")
    return quads


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        sys.exit(2)
    start, events = read(sys.argv[1])
    print(f"skewed tiles from clk cycle {start}")
    last_retires = {}
    checked = broken = 0
    for slice_number in range(8):
        quads = quads_of(events[slice_number], slice_number)
        parity = quads[0]["R"] % 2
        lost = []
        for index in range(1, len(quads)):
            before, quad = quads[index - 1], quads[index]
            slot = before["R"] + 2
            earliest = max(slot, quad["S"] + 2, quad["A"] + 1)
            if earliest % 2 != parity:
                earliest += 1
            checked += 1
            if quad["R"] != earliest:
                broken += 1
                print(f"RULE  slice {slice_number} quad {index}: retired at {quad['R']}, "
                      f"first legal slot {earliest}")
            if quad["R"] > slot and quad["A"] < slot:
                lost.append((index, slot, quad))
        print(f"slice {slice_number}: {len(lost)} blend slots lost with the quad allocated")
        for index, slot, quad in lost:
            print(f"  quad {index}: slot {slot}, allocated {quad['A']} (lead {slot - quad['A']}), "
                  f"request {quad['Q']}, response {quad['S']} (core {quad['S'] - quad['Q']}), "
                  f"visible {quad['S'] + 2}, retired {quad['R']}")
        last_retires[slice_number] = [quads[QUADS_A_TILE * t + QUADS_A_TILE - 1]["R"] for t in range(TILES)]

    print("tile " + "".join(f" slice{s:<2}" for s in range(8)) + "  latest  step  last slices")
    previous = None
    for tile in range(TILES):
        row = [last_retires[s][tile] for s in range(8)]
        latest = max(row)
        step = latest - previous if previous is not None else 0
        slices = ",".join(str(s) for s in range(8) if row[s] == latest)
        print(f"{tile:4} " + "".join(f" {value:<7}" for value in row) + f"  {latest:6}  {step:4}  {slices}")
        previous = latest
    for line in re.findall(r"^FIRSTLINE .*$", open(sys.argv[1]).read(), re.M):
        print(line)

    if broken:
        print(f"FAIL  retire_trace: {broken} of {checked} retires not at the first legal slot")
        sys.exit(1)
    print(f"PASS  retire_trace: all {checked} retires at the first legal slot")


if __name__ == "__main__":
    main()
