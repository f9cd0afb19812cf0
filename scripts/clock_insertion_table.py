#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_insertion_table.py : slice clock insertion by corner
# ----------------------------------------------------------------------------
"""Usage: clock_insertion_table.py OUT rop_slice_CORNER.lib rop_slice_CORNER.latency ...
"""

import os
import re
import sys
import textwrap

CLOCK_PINS = ("clk", "ring_clk")


class Miss(Exception):
    pass


def body(text, start, what):
    """Text between the brace that follows start and its match."""
    opening = text.find("{", start)
    if opening < 0:
        raise Miss(f"no group body for {what}")
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise Miss(f"unclosed group for {what}")


def numbers(text, what):
    try:
        return [float(value) for value in text.replace('"', "").split(",")]
    except ValueError:
        raise Miss(f"unreadable values for {what}")


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Miss(f"{path}: missing or empty")
    with open(path) as source:
        return source.read()


# ----------------------------------------------------------------------------
# Liberty view
# ----------------------------------------------------------------------------
# Each clock pin's min_clock_tree_path and max_clock_tree_path, rising edge,
# at the first and last input slew of the table.
def tree_paths(path):
    text = read_text(path)
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not unit:
        raise Miss(f"{path}: no time_unit of 1ps or 1ns")
    scale = 1000.0 if unit.group(1) == "ns" else 1.0
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)", text):
        index = re.search(r'index_1\s*\(\s*"([^"]*)"\s*\)', body(text, match.end(), match.group(1)))
        if index:
            templates[match.group(1)] = numbers(index.group(1), match.group(1))

    found = {}
    for pin in CLOCK_PINS:
        match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)' % pin, text)
        if not match:
            raise Miss(f"{path}: no pin {pin}")
        pin_text = body(text, match.end(), pin)
        paths = {}
        for timing in re.finditer(r"\btiming\s*\(\s*\)", pin_text):
            group = body(pin_text, timing.end(), f"{pin} timing")
            kind = re.search(r"timing_type\s*:\s*(min_clock_tree_path|max_clock_tree_path)\s*;", group)
            if not kind:
                continue
            rise = re.search(r"cell_rise\s*\(\s*(\w+)\s*\)", group)
            if not rise:
                raise Miss(f"{path}: {pin} {kind.group(1)} has no cell_rise")
            values = re.search(r'values\s*\(\s*"([^"]*)"\s*\)', body(group, rise.end(), f"{pin} cell_rise"))
            if not values:
                raise Miss(f"{path}: {pin} {kind.group(1)} cell_rise has no values")
            values = numbers(values.group(1), f"{pin} {kind.group(1)}")
            slews = [0.0] if rise.group(1) == "scalar" else templates.get(rise.group(1))
            if slews is None or len(slews) != len(values):
                raise Miss(f"{path}: {pin} {kind.group(1)} does not match its template {rise.group(1)}")
            paths[kind.group(1)] = [(slew * scale, value * scale) for slew, value in zip(slews, values)]
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if kind not in paths:
                raise Miss(f"{path}: {pin} has no {kind}")
        found[pin] = paths
    return found


def mean_arrivals(path):
    arrivals = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            arrivals[fields[0]] = float(fields[1]) if len(fields) == 2 else None
        except ValueError:
            arrivals[fields[0]] = None
        if arrivals[fields[0]] is None:
            raise Miss(f"{path}:{number}: unparsable line: {line}")
    for pin in CLOCK_PINS:
        if pin not in arrivals:
            raise Miss(f"{path}: no mean arrival of {pin}")
    return arrivals


def corner_of(path, suffix):
    match = re.fullmatch(r"rop_slice_(\w+)\." + suffix, os.path.basename(path))
    if not match:
        raise Miss(f"{path}: name is not rop_slice_CORNER.{suffix}")
    return match.group(1)


def main():
    if len(sys.argv) < 4 or len(sys.argv) % 2:
        print(__doc__, end="")
        print("FAIL  clock_insertion_table: wrong arguments")
        return 1
    out = sys.argv[1]
    pairs = list(zip(sys.argv[2::2], sys.argv[3::2]))

    rows = []
    failures = []
    for lib, latency in pairs:
        try:
            corner = corner_of(lib, "lib")
            if corner_of(latency, "latency") != corner:
                raise Miss(f"{latency}: not of corner {corner}")
            paths = tree_paths(lib)
            arrivals = mean_arrivals(latency)
        except (Miss, OSError, UnicodeDecodeError) as error:
            failures.append(f"FAIL  clock_insertion_table: {error}")
            continue
        for pin in CLOCK_PINS:
            low = paths[pin]["min_clock_tree_path"]
            high = paths[pin]["max_clock_tree_path"]
            rows.append((corner, pin, low[0][0], low[0][1], high[0][1], high[-1][0], high[-1][1], arrivals[pin]))
    if failures:
        print("\n".join(failures))
        print(f"clock_insertion_table: {len(failures)} misses, {out} not written")
        return 1

    sources = ", ".join(path for pair in pairs for path in pair)
    lines = ["# rop_slice clock insertion of the timing views and mean clock arrival"]
    lines += textwrap.wrap(f"Generated by scripts/clock_insertion_table.py from {sources}.",
                           76, initial_indent="# ", subsequent_indent="# ")
    lines += ["# Times in ps, rising edge at the slice's clock pin. The tree path columns",
             "# are the view's min_clock_tree_path and max_clock_tree_path at the first",
             "# input slew of the table, and the last column the max path at its last",
             "# slew. The mean arrival at the slice's registers comes from the session",
             "# that wrote the view, with an ideal edge at the clock pin.",
             "",
             f"{'Corner':<7} {'Pin':<9} {'Slew':>6} {'Min path':>9} {'Max path':>9} "
             f"{'Slew':>7} {'Max path':>9} {'Mean arrival':>13}",
             f"{'-' * 7} {'-' * 9} {'-' * 6} {'-' * 9} {'-' * 9} {'-' * 7} {'-' * 9} {'-' * 13}"]
    for corner, pin, slew, low, high, top_slew, top_high, mean in rows:
        lines.append(f"{corner:<7} {pin:<9} {slew:>6.1f} {low:>9.1f} {high:>9.1f} "
                     f"{top_slew:>7.1f} {top_high:>9.1f} {mean:>13.1f}")
    with open(out, "w") as table:
        table.write("\n".join(lines) + "\n")
    print(f"PASS  clock_insertion_table: {len(pairs)} corners, {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
