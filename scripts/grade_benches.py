#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grade_benches.py : grade configurations with changed sources or runs
# ----------------------------------------------------------------------------
"""Writes a copy of a grade configuration and its design file under a build
folder, with one of two changes:

  --reorder       the run "+test=reset_ring +then=ring_reset_commit" becomes
                  "+test=ring_reset_commit +then=reset_ring"
  --gather FILE   the sources are copied and FILE replaces the gather unit

Usage: grade_benches.py CONFIG.toml OUT_DIR (--reorder | --gather FILE)
Prints the path of the configuration that it wrote.
"""
import argparse
import json
import os
import re
import shutil
import sys

FAILING_RUN = "+test=reset_ring +then=ring_reset_commit"
REORDERED_RUN = "+test=ring_reset_commit +then=reset_ring"
SOURCES = "build/g950/src"


def fail(message):
    print(f"FAIL  grade_benches: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("config")
    parser.add_argument("out")
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--reorder", action="store_true")
    change.add_argument("--gather")
    options = parser.parse_args()

    config = open(options.config).read()
    match = re.search(r'^design\s*=\s*"([^"]+)"', config, re.M)
    if not match:
        fail(f"no design file in {options.config}")
    design = json.load(open(match.group(1)))
    os.makedirs(options.out, exist_ok=True)

    if options.reorder:
        runs = design["bench"]["plusargs"]
        if runs.count(FAILING_RUN) != 1:
            fail(f"{match.group(1)} does not hold the run '{FAILING_RUN}' once")
        runs[runs.index(FAILING_RUN)] = REORDERED_RUN
    else:
        sources = os.path.join(options.out, "src")
        shutil.rmtree(sources, ignore_errors=True)
        for part in ("rtl", "tb"):
            shutil.copytree(os.path.join(SOURCES, part), os.path.join(sources, part))
        shutil.copy(options.gather, os.path.join(sources, "rtl", "rop_flush_gather.sv"))
        text = json.dumps(design).replace(SOURCES, sources)
        design = json.loads(text)
        config = config.replace(SOURCES, sources)

    design_path = os.path.join(options.out, "design.json")
    with open(design_path, "w") as target:
        json.dump(design, target, indent=2)
    config = config.replace(match.group(0), f'design = "{design_path}"')
    name = os.path.splitext(os.path.basename(options.config))[0]
    suffix = "reordered" if options.reorder else "fault"
    config_path = os.path.join(options.out, f"{name}_{suffix}.toml")
    with open(config_path, "w") as target:
        target.write(config)
    print(config_path)


if __name__ == "__main__":
    main()
