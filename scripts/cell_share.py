#!/usr/bin/env python3
# ============================================================================
# cell_share.py : threshold-voltage share of a netlist's cells
# ============================================================================

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)\s+\S")


def count_cells(path, top):
    counts = Counter()
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = re.match(r"module\s+(\S+?)\s*\(", line).group(1) == top
                continue
            if not inside:
                continue
            match = INSTANCE.match(line)
            if match and not PHYSICAL.match(match.group(1)):
                counts[FLAVOURS.get(match.group(2), match.group(2))] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", action="append", default=[],
                        help="FLAVOUR=PERCENT, the largest share allowed")
    args = parser.parse_args()

    counts = count_cells(args.netlist, args.top)
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"{args.netlist}: no kit cells found in module {args.top}")

    print(f"{'cells':<6} {total:>7}")
    for flavour, number in sorted(counts.items()):
        print(f"{flavour:<6} {number:>7} {100.0 * number / total:6.1f} %")

    failed = False
    for limit in args.limit:
        flavour, percent = limit.split("=")
        share = 100.0 * counts.get(flavour, 0) / total
        if share >= float(percent):
            print(f"{flavour} share {share:.1f} % is not under {percent} %")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
