#!/usr/bin/env python3
# ============================================================================
# eco_cells.py : cells an ECO added and removed, from two DEFs
# ============================================================================
"""Compare the components of a start DEF and an ECO's DEF.

Fill cells are counted apart, since the finish step lays them again. The
names of the added logic cells are written one a line with --names, for the
timer script that sorts them by path group.
"""
import argparse
import re
import sys
from collections import Counter

FILL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    cells[match.group(1)] = match.group(2)
    if not cells:
        sys.exit(f"eco_cells: no components in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--names", help="file for the names of added logic cells")
    args = parser.parse_args()

    start = components(args.start)
    eco = components(args.eco)
    added = {name: master for name, master in eco.items() if name not in start}
    removed = {name: master for name, master in start.items() if name not in eco}
    resized = {name for name in start if name in eco and start[name] != eco[name]}

    for label, cells in (("added", added), ("removed", removed)):
        logic = Counter(m for m in cells.values() if not FILL.match(m))
        fill = sum(1 for m in cells.values() if FILL.match(m))
        print(f"{label:8s} logic {sum(logic.values()):6d}  fill {fill:6d}")
        for master, count in sorted(logic.items()):
            print(f"  {master:30s} {count:6d}")
    print(f"resized  logic {len(resized):6d}")

    if args.names:
        with open(args.names, "w") as handle:
            for name in sorted(n for n, m in added.items() if not FILL.match(m)):
                handle.write(name + "\n")


if __name__ == "__main__":
    main()
