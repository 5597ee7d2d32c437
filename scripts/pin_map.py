#!/usr/bin/env python3
# ============================================================================
# pin_map.py : outline and edge pin map of a routed DEF
# ============================================================================

# Writes the outline, pin map and supply strap tables of the Yambol-DFI
# Integration Notes as RST list-tables, from the top's routed DEF.

import argparse
import re
import sys
from collections import Counter, defaultdict

DIEAREA = re.compile(r"^DIEAREA\s+(.*?);", re.M)
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)", re.M)
SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ORIGIN = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN = re.compile(
    r"^\s*-\s+(\S+)\s+\+\s+NET.*?\+\s+LAYER\s+(\S+)\s.*?"
    r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
    re.M | re.S)

# Port groups, first match wins. A port that matches none keeps its own row.
GROUPS = [
    (r"^dfi(\d)_",                        "``dfi{0}_*``"),
    (r"^phy(\d)_",                        "``phy{0}_*``"),
    (r"^(?:ring_|rst_ring_n$)",           "``ring_clk``, ``ring_in_*``, ``ring_out_*``, ``rst_ring_n``"),
    (r"^(?:dfi_clk_[hl]|rst_dfi_n)$",     "``dfi_clk_h``, ``dfi_clk_l``, ``rst_dfi_n``"),
    (r"^(?:phy_clk_[hl]|rst_phy_n)(\d)$", "``phy_clk_h{0}``, ``phy_clk_l{0}``, ``rst_phy_n{0}``"),
    (r"^(?:scan_|test_mode$)",            "``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``"),
]

EDGE_ORDER = ["north", "south", "notch top", "notch side", "east", "west"]


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_def(path):
    with open(path) as handle:
        text = handle.read()
    scale = int(UNITS.search(text).group(1))
    outline = [(int(x), int(y)) for x, y in POINT.findall(DIEAREA.search(text).group(1))]
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)
    pins = []
    supplies = {}
    for block in text[start:end].split("\n    - ")[1:]:
        if "+ SPECIAL" in block.split("\n", 1)[0]:
            supplies[block.split()[0]] = supply_shapes(block)
            continue
        match = PIN.match("- " + block)
        if match:
            name, layer, x, y = match.groups()
            pins.append((name, layer, int(x), int(y)))
    return scale, outline, pins, supplies


def supply_shapes(block):
    ox, oy = (int(value) for value in ORIGIN.search(block).groups())
    shapes = defaultdict(list)
    for layer, x0, y0, x1, y1 in SHAPE.findall(block):
        shapes[layer].append((int(x0) + ox, int(y0) + oy, int(x1) + ox, int(y1) + oy))
    return shapes


# ----------------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------------

def edges_of(outline):
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    left, right, bottom, top = min(xs), max(xs), min(ys), max(ys)
    edges = []
    for index, (x0, y0) in enumerate(outline):
        x1, y1 = outline[(index + 1) % len(outline)]
        if y0 == y1:
            name = "north" if y0 == top else "south" if y0 == bottom else "notch top"
        else:
            name = "east" if x0 == right else "west" if x0 == left else "notch side"
        edges.append((name, (x0, y0), (x1, y1)))
    return edges


def distance(point, edge):
    (px, py), (_, (x0, y0), (x1, y1)) = point, edge
    cx = min(max(px, min(x0, x1)), max(x0, x1))
    cy = min(max(py, min(y0, y1)), max(y0, y1))
    return abs(px - cx) + abs(py - cy)


def group_of(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for pattern, label in GROUPS:
        match = re.match(pattern, base)
        if match:
            return label.format(*match.groups())
    return "``%s``" % base


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def outline_table(scale, outline):
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    rows = [("Bounding box", "%.3f x %.3f um" % (width / scale, height / scale))]
    corners = [(x, y) for x in (min(xs), max(xs)) for y in (min(ys), max(ys))]
    missing = [corner for corner in corners if corner not in outline]
    inner = [point for point in outline
             if point[0] not in (min(xs), max(xs)) and point[1] not in (min(ys), max(ys))]
    if len(outline) == 6 and len(missing) == 1 and len(inner) == 1:
        (mx, my), (ix, iy) = missing[0], inner[0]
        notch_x, notch_y = abs(mx - ix), abs(my - iy)
        rows.append(("Notch", "%.3f x %.3f um, inner corner at (%.3f, %.3f)"
                     % (notch_x / scale, notch_y / scale, ix / scale, iy / scale)))
        rows.append(("Area", "%.1f um2" % ((width * height - notch_x * notch_y) / scale ** 2)))
    rows.append(("Vertices", ", ".join("(%.3f, %.3f)" % (x / scale, y / scale) for x, y in outline)))
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 24 76", "",
             "   * - Item", "     - Value"]
    for item, value in rows:
        lines += ["   * - " + item, "     - " + value]
    return "\n".join(lines)


def pin_table(scale, outline, pins):
    edges = edges_of(outline)
    rows = defaultdict(lambda: {"count": 0, "low": None, "high": None, "layers": set()})
    for name, layer, x, y in pins:
        edge = min(edges, key=lambda candidate: distance((x, y), candidate))
        along = x if edge[1][1] == edge[2][1] else y
        row = rows[(edge[0], group_of(name))]
        row["count"] += 1
        row["low"] = along if row["low"] is None else min(row["low"], along)
        row["high"] = along if row["high"] is None else max(row["high"], along)
        row["layers"].add(layer)
    order = sorted(rows, key=lambda key: (EDGE_ORDER.index(key[0]), rows[key]["low"]))
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 12 44 8 24 12", "",
             "   * - Edge", "     - Ports", "     - Pins", "     - Span (um)", "     - Layer"]
    for edge, group in order:
        row = rows[(edge, group)]
        axis = "x" if edge in ("north", "south", "notch top") else "y"
        lines += ["   * - " + edge,
                  "     - " + group,
                  "     - %d" % row["count"],
                  "     - %s %.3f to %.3f" % (axis, row["low"] / scale, row["high"] / scale),
                  "     - " + ", ".join(sorted(row["layers"]))]
    return "\n".join(lines)


def supply_table(scale, supplies):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 8 8 8 10 10 56", "",
             "   * - Net", "     - Layer", "     - Straps", "     - Width (um)", "     - Pitch (um)",
             "     - Place"]
    for net in sorted(supplies):
        layer = max(supplies[net], key=lambda name: int(re.sub(r"\D", "", name) or 0))
        straps = sorted(supplies[net][layer])
        vertical = all(y1 - y0 > x1 - x0 for x0, y0, x1, y1 in straps)
        axis = "x" if vertical else "y"
        widths = sorted({(x1 - x0) if vertical else (y1 - y0) for x0, y0, x1, y1 in straps})
        starts = [x0 if vertical else y0 for x0, y0, _, _ in straps]

        # Straps on the common pitch form the grid, the rest are listed apart
        steps = Counter(b - a for a, b in zip(starts, starts[1:]))
        pitch = max(steps, key=lambda step: (steps[step], step))
        base = starts[0] % pitch
        extra = [start for start in starts if (start - base) % pitch]
        grid = [start for start in starts if not (start - base) % pitch]
        place = "%s, %s %s %.3f to %.3f" % ("north to south" if vertical else "west to east",
                                             "west edges" if vertical else "south edges",
                                             axis, grid[0] / scale, grid[-1] / scale)
        if extra:
            place += ", and %d off the pitch at %s %s" % (
                len(extra), axis, ", ".join("%.3f" % (start / scale) for start in extra))
        lines += ["   * - " + net,
                  "     - " + layer,
                  "     - %d" % len(straps),
                  "     - " + ", ".join("%.3f" % (width / scale) for width in widths),
                  "     - %.3f" % (pitch / scale),
                  "     - " + place]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="outline, pin map and supply straps of a routed DEF")
    parser.add_argument("def_file", help="routed DEF of the top")
    parser.add_argument("--table", choices=["pins", "outline", "supply"], default="pins")
    args = parser.parse_args()

    scale, outline, pins, supplies = read_def(args.def_file)
    if args.table == "outline":
        print(outline_table(scale, outline))
    elif args.table == "supply":
        print(supply_table(scale, supplies))
    else:
        print(pin_table(scale, outline, pins))
    return 0


if __name__ == "__main__":
    sys.exit(main())
