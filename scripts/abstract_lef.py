#!/usr/bin/env python3
"""Obstructions of a hardened level's abstract LEF, rebuilt from its exact shapes.

The input is the abstract written with exact shapes (no bloat), whose
obstructions hold every shape of the layout, the pins' own shapes and the
wires that join them included. A router at the next level then finds each
pin under an obstruction, and its wires onto the pins are shorts.

The output keeps the macro's header and pins, and writes the obstructions
as follows:

* on each routing layer, one cover over the macro, except in the pin bands
  along the edges that carry pins (the depth of the deepest pin plus a
  margin);
* inside those bands, the exact shapes, less every shape that is joined on
  its layer to a pin (the pin itself and the wires of the pin's net that
  touch it, followed from shape to touching shape within the band);
* on layers that are not routing layers, every shape as written;
* on each layer given with --band-cuts, a cover over every band as well.

The level's own vias onto its pins are not in the abstract, so a router at
the next level can drop its own via onto a pin next to one of them; a cut
layer covered over the bands keeps it off the pins there.

A shape that crosses a band's inner edge is cut there; the cover holds the
rest. Only the first macro of the input is handled.

With --windows, the open areas are a window around each pin (the pin grown
by the margin, on its own layer and the layers next to it) in place of the
bands, so that pins on any edge stay open, and --outline gives the die's
outline when it is not the macro's rectangle: outside it there is no cover
and no shape on any layer.
"""

import argparse
import re
import sys
from collections import defaultdict

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def parse(lines):
    """Header lines, pin shapes by layer, obstruction shapes by layer (in order), tail lines."""
    head, tail = [], []
    pins = defaultdict(list)
    obs = {}
    size = None
    state = "head"
    layer = None
    in_pin = None
    for line in lines:
        stripped = line.strip()
        if state == "head":
            m = re.match(r"^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", stripped)
            if m:
                size = (float(m.group(1)), float(m.group(2)))
            if stripped.startswith("PIN "):
                in_pin = stripped.split()[1]
            elif in_pin and stripped == "END " + in_pin:
                in_pin = None
            if stripped == "OBS":
                state = "obs"
                continue
            head.append(line)
            if in_pin:
                m = LAYER.match(line)
                if m:
                    layer = m.group(1)
                m = RECT.match(line)
                if m:
                    pins[layer].append(tuple(float(v) for v in m.groups()))
            continue
        if state == "obs":
            if stripped == "END":
                state = "tail"
                continue
            m = LAYER.match(line)
            if m:
                layer = m.group(1)
                obs.setdefault(layer, [])
                continue
            m = RECT.match(line)
            if m:
                obs[layer].append(tuple(float(v) for v in m.groups()))
                continue
            raise SystemExit(f"abstract_lef: unparsed obstruction line: {stripped}")
        tail.append(line)
    if size is None:
        raise SystemExit("abstract_lef: no SIZE in the macro")
    if state != "tail":
        raise SystemExit("abstract_lef: no complete OBS section in the macro")
    return head, pins, obs, tail, size


def num(value):
    """A coordinate in the fewest digits that keep it exact on a 1/4000 um grid."""
    return f"{value:.5f}".rstrip("0").rstrip(".")


def rect_line(rect):
    return "     RECT  " + " ".join(num(v) for v in rect) + " ;\n"


def touches(a, b, eps=1e-6):
    return a[0] <= b[2] + eps and b[0] <= a[2] + eps and a[1] <= b[3] + eps and b[1] <= a[3] + eps


def clip(rect, band):
    x0, y0, x1, y1 = rect
    return (x0, max(y0, band[0]), x1, min(y1, band[1]))


def drop_joined(inside, pins):
    """Shapes less those joined to the pins, followed from shape to touching shape."""
    joined = [False] * len(inside)
    frontier = pins
    while frontier:
        grown = []
        for number, rect in enumerate(inside):
            if not joined[number] and any(touches(rect, f) for f in frontier):
                joined[number] = True
                grown.append(rect)
        frontier = grown
    return [rect for rect, gone in zip(inside, joined) if not gone], joined.count(True)


def band_shapes(shapes, pin_shapes, band):
    """Shapes inside one band, cut at its edges, less those joined to a pin."""
    inside = []
    for rect in shapes:
        if rect[3] <= band[0] or rect[1] >= band[1]:
            continue
        piece = clip(rect, band)
        if piece[3] - piece[1] > 1e-6:
            inside.append(piece)
    return drop_joined(inside, [p for p in pin_shapes if p[1] < band[1] and p[3] > band[0]])


def strips_inside(outline, y0, y1):
    """x intervals of a rectilinear outline between two heights (even-odd)."""
    middle = (y0 + y1) / 2.0
    crossings = []
    for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]):
        if ax == bx and min(ay, by) < middle < max(ay, by):
            crossings.append(ax)
    crossings.sort()
    return list(zip(crossings[0::2], crossings[1::2]))


def minus_intervals(intervals, holes):
    result = []
    for a, b in intervals:
        pieces = [(a, b)]
        for h0, h1 in holes:
            pieces = [q for p0, p1 in pieces
                      for q in ((p0, min(p1, h0)), (max(p0, h1), p1)) if q[1] - q[0] > 1e-6]
        result.extend(pieces)
    return result


def cover_rects(outline, windows):
    """The outline less the windows, as rectangles in horizontal strips."""
    ys = sorted({y for _, y in outline} | {w[1] for w in windows} | {w[3] for w in windows})
    rects = []
    for y0, y1 in zip(ys, ys[1:]):
        if y1 - y0 <= 1e-6:
            continue
        holes = sorted((w[0], w[2]) for w in windows if w[1] < y1 - 1e-6 and w[3] > y0 + 1e-6)
        for x0, x1 in minus_intervals(strips_inside(outline, y0, y1), holes):
            rects.append((x0, y0, x1, y1))
    return rects


class ShapeIndex:
    """Shapes of one layer in square bins, for lookups by area."""

    def __init__(self, shapes, size=2.0):
        self.size = size
        self.bins = defaultdict(list)
        self.shapes = shapes
        for index, (x0, y0, x1, y1) in enumerate(shapes):
            for key in self.keys((x0, y0, x1, y1)):
                self.bins[key].append(index)

    def keys(self, rect):
        x0, y0, x1, y1 = (int(v // self.size) for v in rect)
        return [(i, j) for i in range(x0, x1 + 1) for j in range(y0, y1 + 1)]

    def near(self, rect):
        found = set()
        for key in self.keys(rect):
            found.update(self.bins.get(key, ()))
        return [self.shapes[index] for index in sorted(found)]


def window_shapes(index, pin_shapes, window):
    """Shapes inside one window, cut at its edges, less those joined to a pin."""
    inside = []
    for x0, y0, x1, y1 in index.near(window):
        piece = (max(x0, window[0]), max(y0, window[1]), min(x1, window[2]), min(y1, window[3]))
        if piece[2] - piece[0] > 1e-6 and piece[3] - piece[1] > 1e-6:
            inside.append(piece)
    return drop_joined(inside, [p for p in pin_shapes if touches(p, window)])


def windows_obstructions(obs, pins, layers, routing, margin, outline, width, height):
    """Obstruction lines with a window around every pin."""
    order = list(routing)
    windows = {}
    for index, name in enumerate(order):
        near = [n for n in order[max(0, index - 1):index + 2]]
        windows[name] = []
        for layer in near:
            for x0, y0, x1, y1 in pins.get(layer, []):
                windows[name].append((max(0.0, x0 - margin), max(0.0, y0 - margin),
                                      min(width, x1 + margin), min(height, y1 + margin)))
    lines, kept, dropped = [], 0, 0
    inside = cover_rects(outline, [])
    for name in layers:
        lines.append(f"    LAYER {name} ;\n")
        if name not in routing:
            # Shapes written over the whole macro stop at the outline, so
            # that a notch stays free on every layer.
            for rect in obs[name]:
                for part in inside:
                    cut = (max(rect[0], part[0]), max(rect[1], part[1]),
                           min(rect[2], part[2]), min(rect[3], part[3]))
                    if cut[0] < cut[2] and cut[1] < cut[3]:
                        lines.append(rect_line(cut))
            continue
        lines.extend(rect_line(rect) for rect in cover_rects(outline, windows[name]))
        index = ShapeIndex(obs.get(name, []))
        seen = set()
        for window in windows[name]:
            shapes, gone = window_shapes(index, pins.get(name, []), window)
            dropped += gone
            for rect in shapes:
                if rect not in seen:
                    seen.add(rect)
                    lines.append(rect_line(rect))
                    kept += 1
    return lines, kept, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef", help="abstract LEF with exact shapes")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--routing-layers", nargs="+", required=True,
                        help="layers that get a cover, such as M1 M2 M3 M4 M5 M6")
    parser.add_argument("--margin", type=float, default=0.1,
                        help="band depth beyond the deepest pin, or window margin around a pin (um)")
    parser.add_argument("--band-cuts", nargs="*", default=[],
                        help="cut layers covered over the pin bands, such as V4")
    parser.add_argument("--windows", action="store_true",
                        help="a window around every pin in place of the edge bands")
    parser.add_argument("--outline", nargs="+", type=float,
                        help="die outline as x y pairs, when it is not the macro's rectangle")
    args = parser.parse_args()

    with open(args.lef) as handle:
        head, pins, obs, tail, (width, height) = parse(handle.readlines())

    if args.windows:
        if args.outline:
            if len(args.outline) % 2 or len(args.outline) < 8:
                raise SystemExit("abstract_lef: the outline needs at least four x y pairs")
            outline = list(zip(args.outline[0::2], args.outline[1::2]))
        else:
            outline = [(0.0, 0.0), (width, 0.0), (width, height), (0.0, height)]
        layers = list(obs)
        for name in args.routing_layers:
            if name not in layers:
                layers.append(name)
        lines, kept, dropped = windows_obstructions(obs, pins, layers, args.routing_layers,
                                                    args.margin, outline, width, height)
        with open(args.output, "w") as handle:
            handle.writelines(head + ["  OBS\n"] + lines + ["  END\n"] + tail)
        count = sum(len(shapes) for shapes in pins.values())
        print(f"abstract_lef: windows of {args.margin} um around {count} pin shapes; "
              f"{kept} shapes kept in them, {dropped} joined to pins left out")
        return

    # Pin bands along the south and north edges
    south = max((r[3] for shapes in pins.values() for r in shapes if r[1] <= 1e-6), default=0.0)
    north = max((height - r[1] for shapes in pins.values() for r in shapes if r[3] >= height - 1e-6),
                default=0.0)
    if any(r[0] <= 1e-6 or r[2] >= width - 1e-6 for shapes in pins.values() for r in shapes
           if r[1] > 1e-6 and r[3] < height - 1e-6):
        raise SystemExit("abstract_lef: pins on the west or east edge, which this cover does not leave open")
    bands = []
    if south > 0:
        bands.append((0.0, south + args.margin))
    if north > 0:
        bands.append((height - north - args.margin, height))
    cover_y0 = bands[0][1] if south > 0 else 0.0
    cover_y1 = bands[-1][0] if north > 0 else height

    out = list(head)
    out.append("  OBS\n")
    dropped = 0
    kept = 0
    layers = list(obs)
    for name in args.routing_layers:
        if name not in layers:
            layers.append(name)
    for name in layers:
        out.append(f"    LAYER {name} ;\n")
        if name in args.routing_layers:
            out.append(rect_line((0.0, cover_y0, width, cover_y1)))
            for band in bands:
                shapes, gone = band_shapes(obs.get(name, []), pins.get(name, []), band)
                dropped += gone
                kept += len(shapes)
                out.extend(rect_line(rect) for rect in shapes)
        else:
            out.extend(rect_line(rect) for rect in obs[name])
    for name in args.band_cuts:
        if name in args.routing_layers:
            raise SystemExit(f"abstract_lef: {name} is a routing layer, not a cut layer")
        out.append(f"    LAYER {name} ;\n")
        out.extend(rect_line((0.0, band[0], width, band[1])) for band in bands)
    out.append("  END\n")
    out.extend(tail)

    with open(args.output, "w") as handle:
        handle.writelines(out)
    print(f"abstract_lef: pin bands {south:.3f} and {north:.3f} um deep plus {args.margin} um; "
          f"{kept} shapes kept in the bands, {dropped} joined to pins left out")


if __name__ == "__main__":
    sys.exit(main())
