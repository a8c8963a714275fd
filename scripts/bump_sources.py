#!/usr/bin/env python3
# ============================================================================
# bump_sources.py    Bump feed points of the top's power grid
# ============================================================================

import argparse
import re
import sys


def read_def(path, layer):
    """The die polygon, DEF units, and the straps of each supply net on layer."""
    units = None
    die = None
    straps = {}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
            pattern = (r"(?:ROUTED|NEW) " + re.escape(layer) +
                       r" (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
            for width, x1, y1, x2, y2 in re.findall(pattern, line):
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
                if x1 == x2:
                    straps.setdefault(net, []).append((x1, min(y1, y2), max(y1, y2), int(width)))
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    return units, die, straps


def inside(polygon, x, y):
    """Whether (x, y) lies inside the polygon, by ray crossing."""
    crossings = 0
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y1 > y) != (y2 > y):
            if x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
                crossings += 1
    return crossings % 2 == 1


def main():
    parser = argparse.ArgumentParser(description="Feed points under each bump pad, for the sign-off power sources")
    parser.add_argument("def_file", help="placed DEF with the power grid")
    parser.add_argument("output", help="TOML file to write")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch in um")
    parser.add_argument("--origin", type=float, nargs=2, default=(25.0, 25.0), help="first bump centre in um")
    parser.add_argument("--pad", type=float, default=16.0, help="landing pad side in um")
    parser.add_argument("--points", type=int, default=3, help="feed points along each strap under a pad")
    parser.add_argument("--nets", nargs=2, default=("VDD", "VSS"), help="net of even and of odd bump sites")
    args = parser.parse_args()

    units, die, straps = read_def(args.def_file, args.layer)
    for net in args.nets:
        if not straps.get(net):
            sys.exit(f"bump_sources: no {args.layer} straps of {net} in {args.def_file}")

    half = args.pad / 2
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    sources = {net: [] for net in args.nets}
    bumps = {net: 0 for net in args.nets}
    empty = []
    column = 0
    while args.origin[0] + column * args.pitch + half <= max(xs) / units:
        row = 0
        while args.origin[1] + row * args.pitch + half <= max(ys) / units:
            x = args.origin[0] + column * args.pitch
            y = args.origin[1] + row * args.pitch
            corners = [(x + dx, y + dy) for dx in (-half, half) for dy in (-half, half)]
            if all(inside(die, cx * units, cy * units) for cx, cy in corners):
                net = args.nets[(column + row) % 2]
                points = []
                for strap_x, low, high, width in straps[net]:
                    if abs(strap_x / units - x) + width / units / 2 > half:
                        continue
                    for k in range(args.points):
                        point_y = y - half + args.pad * (k + 0.5) / args.points
                        if low / units <= point_y <= high / units:
                            points.append((strap_x / units, point_y))
                if points:
                    sources[net].extend(points)
                    bumps[net] += 1
                else:
                    empty.append((net, x, y))
            row += 1
        column += 1

    if empty:
        for net, x, y in empty:
            print(f"bump_sources: the {net} pad at ({x}, {y}) covers no {net} strap", file=sys.stderr)
        sys.exit(1)

    with open(args.output, "w") as handle:
        handle.write("# " + "=" * 76 + "\n")
        handle.write("# bump_sources.toml    Bump feed points of the bin_top power grid\n")
        handle.write("# " + "=" * 76 + "\n")
        handle.write(f"# {args.pitch:g} um bumps from ({args.origin[0]:g}, {args.origin[1]:g}), "
                     f"{args.pad:g} um pads, written by scripts/bump_sources.py\n\n")
        handle.write("[power.sources]\n")
        for net in args.nets:
            handle.write(f"{net} = [\n")
            for x, y in sources[net]:
                handle.write(f'  ["{args.layer}", {x:.3f}, {y:.3f}],\n')
            handle.write("]\n")
    for net in args.nets:
        print(f"bump_sources: {net} {bumps[net]} bumps, {len(sources[net])} points")


if __name__ == "__main__":
    main()
