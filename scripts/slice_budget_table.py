#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slice_budget_table.py : slice port budgets from its constraints
# ----------------------------------------------------------------------------
"""Writes the port budgets that the slice's constraints set, one row for
each mode, port group and direction. The mode is taken from the file name
(rop_slice*_MODE.sdc). A file without a budget list, a row that does not
match its lassign fields, or a delay that is not a number is a miss: the
table is not written and the exit code is 1.

Usage: slice_budget_table.py OUT SLICE_MODE.sdc...
"""

import os
import re
import sys
import textwrap


class Miss(Exception):
    pass


def tcl_list(text, what):
    """Splits a Tcl list into its elements, keeping braced groups whole."""
    elements = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position == len(text):
            return elements
        if text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            else:
                raise Miss(f"unclosed brace in {what}")
            elements.append(text[position + 1:end])
            position = end + 1
        else:
            match = re.compile(r"\S+").match(text, position)
            elements.append(match.group(0))
            position = match.end()


def braced_value(text, name, path):
    match = re.search(r"^set %s \{" % name, text, re.M)
    if not match:
        raise Miss(f"{path}: no 'set {name}' list")
    depth = 0
    for end in range(match.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return text[match.end():end]
    raise Miss(f"{path}: unclosed 'set {name}' list")


def delay(value, what):
    try:
        return float(value)
    except ValueError:
        raise Miss(f"{what}: delay {value} is not a number")


# ----------------------------------------------------------------------------
# One constraints file
# ----------------------------------------------------------------------------
def budgets(path):
    match = re.fullmatch(r"rop_slice\w*_(func|shift)\.sdc", os.path.basename(path))
    if not match:
        raise Miss(f"{path}: name is not rop_slice*_MODE.sdc")
    mode = match.group(1)
    with open(path) as source:
        text = source.read()

    periods = re.findall(r"^create_clock -name (\S+)\s+-period (\S+)", text, re.M)
    if not periods:
        raise Miss(f"{path}: no create_clock")
    fields = re.search(r"^\s*lassign \$budget (.+)$", text, re.M)
    if not fields:
        raise Miss(f"{path}: no lassign of the budget fields")
    fields = fields.group(1).split()
    references = {name: clock for name, clock in
                  re.findall(r"^set (\w+) +\[at_mean_arrival (\w+)\]", text, re.M)}
    if "clock" not in fields and len(set(references.values())) != 1:
        raise Miss(f"{path}: rows name no clock, and the file has {len(set(references.values()))} references")

    rows = []
    for entry in tcl_list(braced_value(text, "budgets", path), f"{path} budgets"):
        values = tcl_list(entry, f"{path} budget row")
        if len(values) != len(fields):
            raise Miss(f"{path}: budget row '{' '.join(values)[:60]}' has {len(values)} fields, "
                       f"expected {len(fields)}")
        row = dict(zip(fields, values))
        clock = row.get("clock") or next(iter(references.values()))
        for direction in ("input", "output"):
            ports = tcl_list(row[f"{direction}s"], f"{path} {row['name']} {direction}s")
            if ports:
                rows.append((mode, row["name"], clock, direction,
                             delay(row[f"{direction}_max"], f"{path} {row['name']}"),
                             delay(row[f"{direction}_min"], f"{path} {row['name']}"), ports))

    # ports constrained outside the list, such as the scan ports in mode func
    groups = {name: tcl_list(ports, f"{path} {name}") for name, ports in
              re.findall(r"^set (\w+) +\[get_ports \{([^}]*)\}\]", text, re.M)}
    single = {}
    for direction, reference, bound, value, group in re.findall(
            r"^set_(input|output)_delay +\{\*\}\$(\w+) +-(max|min) +(\S+) +\$(\w+)\s*$", text, re.M):
        if reference not in references or group not in groups:
            raise Miss(f"{path}: set_{direction}_delay on ${group} from ${reference}, which the file does not set")
        key = (re.sub(r"_(inputs|outputs)$", "", group), references[reference], direction, tuple(groups[group]))
        single.setdefault(key, {})[bound] = delay(value, f"{path} {group}")
    for (name, clock, direction, ports), bounds in sorted(single.items()):
        if set(bounds) != {"max", "min"}:
            raise Miss(f"{path}: {name} {direction}s have only a {' and '.join(bounds)} delay")
        rows.append((mode, name, clock, direction, bounds["max"], bounds["min"], list(ports)))

    for row in rows:
        if row[4] < row[5]:
            raise Miss(f"{path}: {row[1]} {row[3]}s have a maximum below the minimum")
    return mode, [(name, float(period)) for name, period in periods], rows


def main():
    if len(sys.argv) < 3:
        print(__doc__, end="")
        print("FAIL  slice_budget_table: wrong arguments")
        return 1
    out, sources = sys.argv[1], sys.argv[2:]

    modes = []
    failures = []
    for path in sources:
        try:
            modes.append(budgets(path))
        except (Miss, OSError, UnicodeDecodeError) as error:
            failures.append(f"FAIL  slice_budget_table: {error}")
    if failures:
        print("\n".join(failures))
        print(f"slice_budget_table: {len(failures)} misses, {out} not written")
        return 1

    lines = ["# rop_slice port budgets"]
    lines += textwrap.wrap(f"Generated by scripts/slice_budget_table.py from {', '.join(sources)}.",
                           76, initial_indent="# ", subsequent_indent="# ")
    lines += ["# Outside delays in ps, counted from the mean clock arrival at the slice's",
              "# registers. The top's side of each port must take at most the maximum and",
              "# at least the minimum. A negative minimum lets it end before that edge.",
              ""]
    for mode, periods, _ in modes:
        lines.append(f"# mode {mode}: " + ", ".join(f"{name} {period:g} ps" for name, period in periods))
    lines += ["",
              f"{'Mode':<6} {'Group':<9} {'Clock':<9} {'Direction':<9} {'Max':>7} {'Min':>7}  Ports",
              f"{'-' * 6} {'-' * 9} {'-' * 9} {'-' * 9} {'-' * 7} {'-' * 7}  {'-' * 30}"]
    count = 0
    for mode, _, rows in modes:
        for _, name, clock, direction, high, low, ports in rows:
            lines.append(f"{mode:<6} {name:<9} {clock:<9} {direction:<9} {high:>7g} {low:>7g}  {' '.join(ports)}")
            count += 1
    with open(out, "w") as table:
        table.write("\n".join(lines) + "\n")
    print(f"PASS  slice_budget_table: {count} rows in {len(modes)} modes, {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
