#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_budget_case.py : flat port tables with one budget overrun
# ----------------------------------------------------------------------------
"""Copies the flat timing summary and port tables into a case folder and
raises the top's side of the first shader input row at SS setup above any
budget, so that the port budget check must fail on it.

Usage: make_budget_case.py FLAT_DIR CASE_DIR
"""

import os
import re
import shutil
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    flat, case = sys.argv[1:]
    os.makedirs(case, exist_ok=True)
    for name in ("summary.txt", "ports_SS.txt", "ports_FF.txt"):
        shutil.copy(os.path.join(flat, name), os.path.join(case, name))

    path = os.path.join(case, "ports_SS.txt")
    lines = open(path).read().splitlines()
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 12 and fields[2] == "sh_*" and fields[3] == "setup" and fields[11] == "in":
            lines[index] = re.sub(r"^(\S+\s+\S+\s+\S+\s+\S+\s+\S+\s+)\S+", r"\g<1>999.9", line)
            break
    else:
        sys.exit(f"{path}: no shader input row at setup")
    with open(path, "w") as sink:
        sink.write("\n".join(lines) + "\n")
    print(f"{case}: {fields[0]} sh_* input at 999.9 ps on the top's side")


if __name__ == "__main__":
    main()
