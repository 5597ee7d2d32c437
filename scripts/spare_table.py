#!/usr/bin/env python3
# ============================================================================
# spare_table.py : the top's spare-cell groups as a table of the
#                  integration notes
# ============================================================================
"""Turn the finish step's spare-cell list (reports/6_spares.txt: instance,
cell and lower-left corner in um of every spare_g* instance) into the
reStructuredText table of the Yambol-DFI Integration Notes, one row per
group with the span of its cells. The table in the notes is this script's
output for the run that it names; --check compares the two.

    spare_table.py build/dfi_gearbox/reports/6_spares.txt          print it
    spare_table.py REPORT --check doc/integration.rst              compare
"""

import argparse
import re
import sys
from collections import defaultdict

BEGIN = ".. spare table begin"
END = ".. spare table end"


def groups(path):
    found = defaultdict(list)
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("instance"):
        raise SystemExit(f"{path}: no header line")
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4:
            raise SystemExit(f"{path}: unreadable line: {line}")
        name, cell, x, y = fields
        match = re.match(r"^(spare_g\d+)_(\w+)$", name)
        if not match:
            raise SystemExit(f"{path}: not a spare group's cell: {name}")
        found[match.group(1)].append((match.group(2), cell, float(x), float(y)))
    if not found:
        raise SystemExit(f"{path}: no spare cells")
    return found


def table(found):
    rows = [BEGIN, "", ".. list-table::", "   :header-rows: 1", "   :widths: 14 22 22 42", "",
            "   * - Group", "     - x (um)", "     - y (um)", "     - Cells (role: cell)"]
    for group in sorted(found):
        cells = sorted(found[group])
        xs = [x for _, _, x, _ in cells]
        ys = [y for _, _, _, y in cells]
        members = ", ".join(f"{role}: {cell.replace('_ASAP7_75t_R', '')}" for role, cell, _, _ in cells)
        rows += [f"   * - ``{group}``",
                 f"     - {min(xs):.3f} to {max(xs):.3f}",
                 f"     - {min(ys):.3f} to {max(ys):.3f}",
                 f"     - {members}"]
    rows += ["", END]
    return "\n".join(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("report")
    parser.add_argument("--check", metavar="RST")
    args = parser.parse_args()
    text = table(groups(args.report))
    if not args.check:
        print(text)
        return 0
    with open(args.check) as handle:
        document = handle.read()
    start, stop = document.find(BEGIN), document.find(END)
    if start < 0 or stop < 0:
        print(f"FAIL spare table: {args.check} holds no table between its markers")
        return 1
    if document[start:stop + len(END)] != text:
        print(f"FAIL spare table: {args.check} differs from {args.report}")
        return 1
    print(f"PASS spare table: {args.check} equals {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
