#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_ir_drop.py : static IR drop of slice and top together, per rail
# ----------------------------------------------------------------------------
"""Adds the static IR drop of rop_slice and rop_top on each supply net,
each level taken from the newest sign-off report of its level that holds
the figure ir_drop_pct. Where a report lacks the drop of a net, the level's
worst net stands in for it.

Usage: check_ir_drop.py REPORT.json...
"""

import json
import os
import re
import sys

from layout_reading import verdict

LIMIT = 3.0
LEVELS = ("rop_slice", "rop_top")
RAILS = ("VDD", "VSS")
ITEM = re.compile(r"^([\d.]+) %")


def rail_drops(report, worst):
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        name = item.get("name", "")
        if name.startswith("drop/"):
            match = ITEM.match(item.get("text", ""))
            if not match:
                print(f"FAIL  ir_drop          unparsed item {name}: {item.get('text', '')}")
                sys.exit(2)
            drops[name[len("drop/"):]] = float(match.group(1))
    return {rail: drops.get(rail, worst) for rail in RAILS}, sorted(set(RAILS) - set(drops))


def figure_of(report):
    value = report.get("figures", {}).get("ir_drop_pct")
    if isinstance(value, dict):
        value = value.get("value")
    return value


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    found = {}
    for path in sys.argv[1:]:
        try:
            with open(path) as source:
                report = json.load(source)
        except (OSError, ValueError) as error:
            print(f"      {path} skipped: {error}")
            continue
        worst = figure_of(report)
        level = report.get("top")
        if level in LEVELS and worst is not None:
            stamp = os.path.getmtime(path)
            if level not in found or stamp > found[level][0]:
                found[level] = (stamp, float(worst), report, path)

    missing = [level for level in LEVELS if level not in found]
    if missing:
        print(f"FAIL  ir_drop          no sign-off report with ir_drop_pct for {', '.join(missing)} "
              f"among {len(sys.argv) - 1} reports")
        sys.exit(2)

    drops = {}
    for level in LEVELS:
        _, worst, report, path = found[level]
        drops[level], standing_in = rail_drops(report, worst)
        note = f", worst net for {' and '.join(standing_in)}" if standing_in else ""
        rails = ", ".join(f"{rail} {drops[level][rail]:.3f}%" for rail in RAILS)
        print(f"      {level}: {rails} from {path} (verdict {report.get('verdict', '?')}{note})")

    status = 0
    for rail in RAILS:
        total = drops["rop_slice"][rail] + drops["rop_top"][rail]
        print(f"FIGURE ir_drop_total_{rail}_pct {total:.3f}")
        text = (f"{total:.3f}% (at most {LIMIT:.0f}%): slice {drops['rop_slice'][rail]:.3f}% "
                f"plus top {drops['rop_top'][rail]:.3f}%")
        status = max(status, verdict(f"ir_drop/{rail}", total <= LIMIT, text))
    sys.exit(status)


if __name__ == "__main__":
    main()
