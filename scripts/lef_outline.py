#!/usr/bin/env python3
# ============================================================================
# lef_outline.py    Fit a block abstract's obstructions to its outline
# ============================================================================
"""Replace every obstruction that covers a rectilinear block's bounding box
with rectangles of the outline itself, then hold every obstruction and pin
shape to the outline. Exits 1 if a shape lies outside it."""

import argparse
import re
import sys


def fail(message):
    print(f"lef_outline: FAIL {message}")
    sys.exit(1)


def outline_rectangles(points):
    """Horizontal slabs of a rectilinear polygon, merged where equal."""
    corners = list(zip(points[0::2], points[1::2]))
    if len(corners) < 4:
        fail("the outline has fewer than four corners")
    edges = list(zip(corners, corners[1:] + corners[:1]))
    for (x0, y0), (x1, y1) in edges:
        if x0 != x1 and y0 != y1:
            fail(f"edge ({x0}, {y0}) to ({x1}, {y1}) is not rectilinear")
    verticals = [(x0, min(y0, y1), max(y0, y1)) for (x0, y0), (x1, y1) in edges if x0 == x1]
    levels = sorted({y for _, y in corners})
    slabs = []
    for bottom, top in zip(levels, levels[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(x for x, low, high in verticals if low < middle < high)
        if len(crossings) % 2:
            fail("the outline is not closed")
        for left, right in zip(crossings[0::2], crossings[1::2]):
            if slabs and slabs[-1][0] == left and slabs[-1][2] == right and slabs[-1][3] == bottom:
                slabs[-1][3] = top
            else:
                slabs.append([left, bottom, right, top])
    return [tuple(slab) for slab in slabs]


def inside(rect, rectangles, tolerance=1e-6):
    """True if rect lies inside the union of horizontal slabs."""
    x0, y0, x1, y1 = rect
    covered = y0
    for left, bottom, right, top in sorted(rectangles, key=lambda r: r[1]):
        if bottom - tolerance <= covered < top and left - tolerance <= x0 and x1 <= right + tolerance:
            covered = top
        if covered >= y1 - tolerance:
            return True
    return covered >= y1 - tolerance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", required=True, help="outline corners: x y x y ...")
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    args = parser.parse_args()

    try:
        points = [float(value) for value in args.die.split()]
    except ValueError:
        fail(f"unreadable outline '{args.die}'")
    if len(points) % 2:
        fail("the outline has an odd number of coordinates")
    rectangles = outline_rectangles(points)
    box = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))

    with open(args.lef_in) as handle:
        lines = handle.read().split("\n")

    rect_pattern = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
    output = []
    section = None
    replaced = 0
    outside = []
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            section = "OBS"
        elif words[:1] == ["PIN"]:
            section = f"pin {words[1]}"
        elif words[:1] == ["END"] and section == "OBS":
            section = None
        match = rect_pattern.match(line)
        if match and section:
            rect = tuple(float(value) for value in match.groups()[1:])
            if section == "OBS" and all(abs(a - b) < 1e-6 for a, b in zip(rect, box)):
                for left, bottom, right, top in rectangles:
                    output.append(f"{match.group(1)}RECT  {left:g} {bottom:g} {right:g} {top:g} ;")
                replaced += 1
                continue
            if not inside(rect, rectangles):
                outside.append(f"{section} shape {' '.join(match.groups()[1:])}")
        output.append(line)

    if replaced == 0:
        fail("no obstruction covers the bounding box, so nothing was fitted")
    if outside:
        for item in outside[:10]:
            print(f"lef_outline: outside the outline: {item}")
        fail(f"{len(outside)} shapes lie outside the outline")

    with open(args.lef_out, "w") as handle:
        handle.write("\n".join(output))
    print(f"lef_outline: {replaced} obstructions fitted to {len(rectangles)} rectangles of the outline")


if __name__ == "__main__":
    main()
