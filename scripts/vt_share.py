#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_share.py : share of SLVT cells in a netlist
# ----------------------------------------------------------------------------
"""Counts the kit cells of a netlist by threshold flavour and fails when the
SLVT share exceeds the limit. Fill, tap and decap cells are not counted."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(")
NOT_COUNTED = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def count(path):
    flavours = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match and not NOT_COUNTED.match(match.group(1)):
                flavours[match.group(2)] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit-pct", type=float, default=28.0)
    args = parser.parse_args()

    flavours = count(args.netlist)
    total = sum(flavours.values())
    if total == 0:
        print(f"vt_share: no kit cell found in {args.netlist}")
        return 1

    share = 100.0 * flavours["SL"] / total
    print(f"cells {total}  R {flavours['R']}  L {flavours['L']}  SL {flavours['SL']}")
    print(f"slvt_share_pct {share:.1f} (limit {args.limit_pct:.1f})")
    if share > args.limit_pct:
        print("vt_share: SLVT share over the limit")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
