#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_vt_mix.py : SLVT share of the cells at each level
# ----------------------------------------------------------------------------
"""SLVT cells as a share of the standard cells placed in each DEF, taps,
fill and decap cells left out. A hardened block inside a DEF counts at its
own level only.

Usage: check_vt_mix.py DEF...
"""

import re
import sys
from collections import Counter

from layout_reading import PHYSICAL_ONLY, TAP, Def, verdict

LIMIT = 32.0
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    status = 0
    for path in sys.argv[1:]:
        layout = Def("vt_mix", path)
        count = Counter()
        for _, master, *_ in layout.components:
            flavour = FLAVOUR.search(master)
            if flavour and not PHYSICAL_ONLY.match(master) and not TAP.match(master):
                count[flavour.group(1)] += 1
        total = sum(count.values())
        if total == 0:
            print(f"FAIL  vt_mix/{layout.design}: no standard cell in {path}")
            status = max(status, 2)
            continue
        share = 100.0 * count["SL"] / total
        print(f"FIGURE slvt_share_{layout.design}_pct {share:.2f}")
        text = (f"{share:.1f}% SLVT (at most {LIMIT:.0f}%) of {total} cells: "
                f"LVT {count['L']}, RVT {count['R']}, SLVT {count['SL']}")
        status = max(status, verdict(f"vt_mix/{layout.design}", share <= LIMIT, text))
    sys.exit(status)


if __name__ == "__main__":
    main()
