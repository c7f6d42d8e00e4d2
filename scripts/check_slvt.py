#!/usr/bin/env python3
"""SLVT share of the placed or routed cells of a DEF, against the specification's 32%."""

import re
import sys

LIMIT_PCT = 32.0

# Physical cells without logic are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def count(def_path):
    flavours = {"SL": 0, "L": 0, "R": 0}
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components or not line.lstrip().startswith("-"):
                continue
            fields = line.split()
            if len(fields) < 3:
                continue
            master = fields[2]
            match = FLAVOUR.search(master)
            if match is None or PHYSICAL.match(master):
                continue
            flavours[match.group(1)] += 1
    return flavours


def main():
    if len(sys.argv) != 2:
        print("usage: check_slvt.py DEF")
        return 2
    flavours = count(sys.argv[1])
    total = sum(flavours.values())
    if total == 0:
        print(f"MISS slvt: no standard cells in {sys.argv[1]}")
        return 1
    share = 100.0 * flavours["SL"] / total
    print(f"cells {total}: SLVT {flavours['SL']}, LVT {flavours['L']}, RVT {flavours['R']}")
    if share > LIMIT_PCT:
        print(f"MISS slvt: {share:.1f}% of the cells are SLVT, limit {LIMIT_PCT:.0f}%")
        return 1
    print(f"PASS slvt: {share:.1f}% of the cells are SLVT, limit {LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
