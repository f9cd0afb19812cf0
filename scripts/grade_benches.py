#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grade_benches.py : configurations with changed sources, runs or period
# ----------------------------------------------------------------------------
"""Writes a copy of a sign-off configuration and its design file under a
build folder, with one or more of these changes:

  --gather FILE   the grade's sources are copied and FILE replaces the
                  gather unit
  --rtl FILE      the grade's sources are copied and FILE replaces the RTL
                  file of its name
  --tb DIR        the testbench files are taken from DIR
  --period NS     the period of clk, which every bench run applies
  --runs ARGS...  the bench runs are these plusargs entries alone, such as
                  '+test=commit_clk_reset'
  --slice-bench   the configuration's extra bench becomes the design's
                  bench, so that --only bench runs rop_slice_tb

Usage: grade_benches.py CONFIG.toml OUT_DIR CHANGE...
Prints the path of the configuration that it wrote.
"""
import argparse
import json
import os
import re
import shutil
import sys
import tomllib

SOURCES = "build/g950/src"


def fail(message):
    print(f"FAIL  grade_benches: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("config")
    parser.add_argument("out")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--gather")
    source.add_argument("--rtl")
    parser.add_argument("--tb")
    parser.add_argument("--period", type=float)
    parser.add_argument("--slice-bench", action="store_true")
    parser.add_argument("--runs", nargs="+")
    options = parser.parse_args()
    replacement = options.gather or options.rtl
    if not (replacement or options.tb or options.period or options.slice_bench or options.runs):
        fail("no change given")

    config = open(options.config).read()
    match = re.search(r'^design\s*=\s*"([^"]+)"', config, re.M)
    if not match:
        fail(f"no design file in {options.config}")
    design = json.load(open(match.group(1)))
    os.makedirs(options.out, exist_ok=True)

    if replacement:
        sources = os.path.join(options.out, "src")
        shutil.rmtree(sources, ignore_errors=True)
        for part in ("rtl", "tb"):
            shutil.copytree(os.path.join(SOURCES, part), os.path.join(sources, part))
        name = "rop_flush_gather.sv" if options.gather else os.path.basename(options.rtl)
        target = os.path.join(sources, "rtl", name)
        if not os.path.exists(target):
            fail(f"{name} is not a source of the grade")
        shutil.copy(replacement, target)
        text = json.dumps(design).replace(SOURCES, sources)
        design = json.loads(text)
        config = config.replace(SOURCES, sources)

    # every path in the folder of rop_top_tb.sv moves to DIR
    if options.tb:
        benches = [path for path in design["bench"]["files"] if os.path.basename(path) == "rop_top_tb.sv"]
        if len(benches) != 1:
            fail(f"{match.group(1)} does not name rop_top_tb.sv once in its bench")
        old = os.path.dirname(benches[0]) + "/"
        new = options.tb.rstrip("/") + "/"
        design = json.loads(json.dumps(design).replace(f'"{old}', f'"{new}'))
        config = config.replace(f'"{old}', f'"{new}')

    if options.period:
        clock = design["clocks"][0]
        if clock["port"] != "clk":
            fail(f"the first clock of {match.group(1)} is {clock['port']}, not clk")
        clock["period_ns"] = options.period

    if options.slice_bench:
        extra = tomllib.loads(config).get("extra_bench", [])
        if len(extra) != 1:
            fail(f"{options.config} has {len(extra)} extra benches, not one")
        bench = design["bench"]
        bench.pop("instance", None)
        bench["top"] = extra[0]["top"]
        bench["files"] = extra[0]["files"]
        bench["inc"] = extra[0].get("inc", [])
        bench["timescale"] = extra[0].get("timescale", bench["timescale"])
        bench["plusargs"] = extra[0]["plusargs"]

    if options.runs:
        design["bench"]["plusargs"] = options.runs

    named = design["bench"]["files"] + [file for extra in tomllib.loads(config).get("extra_bench", [])
                                        for file in extra["files"]]
    missing = [path for path in named if not os.path.exists(path)]
    if missing:
        fail(f"bench files not found: {', '.join(missing)}")

    design_path = os.path.join(options.out, "design.json")
    with open(design_path, "w") as target:
        json.dump(design, target, indent=2)
    config = config.replace(match.group(0), f'design = "{design_path}"')
    name = os.path.splitext(os.path.basename(options.config))[0]
    suffix = "fault" if replacement else "bench"
    config_path = os.path.join(options.out, f"{name}_{suffix}.toml")
    with open(config_path, "w") as target:
        target.write(config)
    print(config_path)


if __name__ == "__main__":
    main()
