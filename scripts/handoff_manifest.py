#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_manifest.py : manifest of the hand-off views
# ----------------------------------------------------------------------------
"""Lists each hand-off view with its size and checksum, the commit of the
checkout, and the top cell of each GDS. A view that is missing or empty, a
GDS that KLayout cannot read, a GDS whose one top cell is not named after
the file, and a required view that is not among the views given are
misses: each gets a FAIL line, the manifest is not written and the exit
code is 1.

Usage: handoff_manifest.py --out MANIFEST [--require NAME... --] VIEW...
"""

import argparse
import datetime
import hashlib
import os
import subprocess
import sys

import klayout.db as db


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as view:
        for block in iter(lambda: view.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_top(path):
    """Returns the top cell and the cells without content, or a reason."""
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        return None, None, f"unreadable GDS: {str(error).splitlines()[0]}"
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        return None, None, f"{len(tops)} top cells, expected one ({' '.join(sorted(tops)[:4])})"
    name = os.path.splitext(os.path.basename(path))[0]
    if tops[0] != name:
        return None, None, f"top cell {tops[0]}, expected {name}"
    top = layout.top_cell()
    if top.bbox().empty():
        return None, None, f"top cell {tops[0]} is empty"
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    return tops[0], empty, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--require", nargs="+", default=[], metavar="NAME")
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    failures = []
    try:
        commit = subprocess.run(["git", "describe", "--always", "--dirty"], check=True,
                                capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        commit = None
        failures.append(f"FAIL  commit           git describe: {error}")

    given = {os.path.basename(path) for path in args.views}
    for name in args.require:
        if name not in given:
            failures.append(f"FAIL  {name:<28} required view not in the hand-off")

    rows = []
    notes = []
    for path in args.views:
        name = os.path.basename(path)
        if not os.path.isfile(path):
            failures.append(f"FAIL  {name:<28} missing ({path})")
            continue
        size = os.path.getsize(path)
        if size == 0:
            failures.append(f"FAIL  {name:<28} empty ({path})")
            continue
        top = ""
        if name.endswith(".gds"):
            top, empty, reason = gds_top(path)
            if reason:
                failures.append(f"FAIL  {name:<28} {reason}")
                continue
            if empty:
                notes.append(f"{name}: cells without layout: {' '.join(empty)}")
        rows.append((name, size, checksum(path), top))

    if failures:
        print("\n".join(failures))
        print(f"handoff_manifest: {len(failures)} misses, {args.out} not written")
        return 1

    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = ["Damghan ROP hand-off views", "",
             f"Commit   {commit}", f"Written  {written}", "",
             f"{'File':<30} {'Bytes':>12}  {'SHA-256':<64}  GDS top cell",
             f"{'-' * 30} {'-' * 12}  {'-' * 64}  {'-' * 12}"]
    lines += [f"{name:<30} {size:>12}  {digest}  {top}" for name, size, digest, top in rows]
    if notes:
        lines += [""] + notes
    with open(args.out, "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print(f"PASS  handoff          {len(rows)} views, commit {commit}, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
