#!/usr/bin/env python3
# ============================================================================
# tile_sources.py    Tile feed points where top M7 straps cross
# ============================================================================
"""Feed points of the tile's own static drop analysis, in tile coordinates."""

import argparse
import os
import re
import subprocess
import sys


class SourceError(Exception):
    """An input that cannot be read or points that cannot be fed."""


# ============================================================================
# Top-level settings and grid
# ============================================================================

def read_settings(path):
    settings = {}
    try:
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[?:]?=\s*(.*?)\s*$", line)
                if match and "$(" not in match.group(2):
                    settings[match.group(1)] = match.group(2)
    except OSError as error:
        raise SourceError(f"cannot read {path}: {error}") from error
    for name in ("CORE_AREA", "TILE_COLUMN_PITCH", "TILE_ROW_PITCH"):
        if name not in settings:
            raise SourceError(f"{path} sets no {name}")
    return settings


# The grid script runs in a plain Tcl shell in which the grid commands only
# record their options, so every expression in it is evaluated as the
# layout tool evaluates it.
GRID_STUBS = r"""
proc option {arguments name default} {
  set index [lsearch -exact $arguments $name]
  return [expr {$index < 0 ? $default : [lindex $arguments $index+1]}]
}
proc define_pdn_grid {args} {
  puts [list grid [option $args -name {}] [option $args -starts_with GROUND]]
}
proc set_voltage_domain {args} {
  puts [list domain [option $args -power {}] [option $args -ground {}]]
}
proc add_pdn_stripe {args} {
  puts [join [list stripe {*}$args] \t]
}
foreach command {add_global_connection global_connect add_pdn_connect add_pdn_ring} {
  proc $command {args} {}
}
# The script finds the rows and macros beside which it adds straps in the
# database. This shell has none, so those straps are left out, and the M7
# straps do not depend on them.
proc empty_block {method args} {
  switch $method {
    getDbUnitsPerMicron { return 1000 }
    getRows - getInsts { return {} }
    default { error "empty_block: no $method here" }
  }
}
namespace eval ord {
  proc get_db_block {} { return empty_block }
}
source [lindex $argv 0]
"""


def read_grid(pdn_path, settings, layer):
    """The strap group of layer in the core grid, from the grid script."""
    environment = dict(settings)
    environment["PATH"] = "/usr/bin:/bin"
    try:
        result = subprocess.run(["tclsh", "/dev/stdin", pdn_path], input=GRID_STUBS, text=True,
                                capture_output=True, env=environment, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise SourceError(f"cannot run the grid script {pdn_path}: {error}") from error
    if result.returncode != 0:
        raise SourceError(f"the grid script {pdn_path} stops: {result.stderr.strip()}")

    grids = {}
    power = ground = None
    straps = []
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["grid"]:
            grids[words[1]] = words[2]
        elif words[:1] == ["domain"]:
            power, ground = words[1], words[2]
        elif words[:1] == ["stripe"]:
            fields = line.split("\t")
            options = {}
            for index, field in enumerate(fields[1:], 1):
                if field.startswith("-"):
                    following = fields[index + 1] if index + 1 < len(fields) else ""
                    options[field] = "" if re.fullmatch(r"-[a-z_]+", following) else following
            if options.get("-layer") == layer:
                straps.append(options)
    if len(straps) != 1:
        raise SourceError(f"the grid script adds {len(straps)} {layer} strap groups, not one")
    options = straps[0]
    for key in ("-grid", "-width", "-spacing", "-pitch", "-offset"):
        if key not in options:
            raise SourceError(f"the {layer} straps have no {key}")
    if power is None or options["-grid"] not in grids:
        raise SourceError("the grid script sets no voltage domain or grid for the straps")
    if "-nets" in options:
        raise SourceError(f"the {layer} straps name their nets, whose order is not read")
    order = [power, ground] if grids[options["-grid"]] == "POWER" else [ground, power]
    return {
        "width": float(options["-width"]),
        "spacing": float(options["-spacing"]),
        "pitch": float(options["-pitch"]),
        "offset": float(options["-offset"]),
        "order": order,
    }


def grid_straps(grid, start, end):
    """Centres of the straps of each net from start to end, in um.

    The grid generator puts the first strap's centre at the offset from the
    core edge and the next net's strap one width and one spacing further
    on, and repeats the group every pitch (seen on the grids of both
    levels).
    """
    straps = {net: [] for net in grid["order"]}
    step = grid["width"] + grid["spacing"]
    position = start + grid["offset"]
    while position - grid["width"] / 2 <= end:
        for index, net in enumerate(grid["order"]):
            centre = position + index * step
            if centre + grid["width"] / 2 <= end + 1e-6:
                straps[net].append(centre)
        position += grid["pitch"]
    return straps


def tile_origins(settings, count):
    """Tile origins as the macro placement puts them: two columns of four,
    even tiles in the west column, from the core's west edge and the notch."""
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_west, notch_y = core[0], core[5]
    column_pitch = float(settings["TILE_COLUMN_PITCH"])
    row_pitch = float(settings["TILE_ROW_PITCH"])
    return {f"u_tile{index}": (core_west + (index % 2) * column_pitch, notch_y + (index // 2) * row_pitch)
            for index in range(count)}


# ============================================================================
# Tile supply pins
# ============================================================================

def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (section, section), text, re.M | re.S)
    if not match:
        return None
    return [item.split() for item in re.split(r";\s*\n", match.group(1)) if item.strip().startswith("-")]


def read_def_text(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise SourceError(f"cannot read {path}: {error}") from error
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise SourceError(f"{path} has no UNITS")
    return text, float(units.group(1))


def pins_from_def(path, nets, layer):
    text, dbu = read_def_text(path)
    entries = statements(text, "PINS")
    if entries is None:
        raise SourceError(f"{path} has no PINS section")
    pins = {net: [] for net in nets}
    for tokens in entries:
        net = tokens[tokens.index("NET") + 1] if "NET" in tokens else tokens[1]
        if net not in pins:
            continue
        pending = []
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "LAYER":
                numbers = [int(value) for value in tokens[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)][:4]
                pending.append((tokens[index + 1], numbers))
            elif token in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                if orient != "N":
                    raise SourceError(f"{path}: pin {tokens[1]} stands in {orient}, only N is read")
                for shape_layer, (x1, y1, x2, y2) in pending:
                    if shape_layer == layer:
                        pins[net].append(((x + min(x1, x2)) / dbu, (y + min(y1, y2)) / dbu,
                                          (x + max(x1, x2)) / dbu, (y + max(y1, y2)) / dbu))
                pending = []
            index += 1
    return pins


def pins_from_lef(path, nets, layer):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        raise SourceError(f"cannot read {path}: {error}") from error
    pins = {net: [] for net in nets}
    for net in nets:
        match = re.search(r"^\s*PIN\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(net), re.escape(net)), text, re.M | re.S)
        if not match:
            continue
        current = None
        for line in match.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"] and current == layer:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pins[net].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return pins


# ============================================================================
# Crossings
# ============================================================================

def crossings(pins, straps, width, origin):
    """Feed points in tile coordinates where the straps of each net overlap
    that net's pins, at the middle of each overlap."""
    points = {}
    for net, boxes in pins.items():
        found = []
        for x1, y1, x2, y2 in boxes:
            for centre in straps.get(net, []):
                left = max(x1, centre - origin[0] - width / 2)
                right = min(x2, centre - origin[0] + width / 2)
                if right - left > 1e-6:
                    found.append((round((left + right) / 2, 4), round((y1 + y2) / 2, 4), right - left))
        points[net] = sorted(found)
    return points


# ============================================================================
# Check against the top's own layout
# ============================================================================

def read_top_def(path, master, pin_layer, strap_layer, nets):
    """Tile origins, straps and the vias between pin and strap layer of the
    top, per supply net, in um."""
    text, dbu = read_def_text(path)
    origins = {}
    for tokens in statements(text, "COMPONENTS") or []:
        if tokens[2] != master:
            continue
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "FIRM"):
                if tokens[index + 5] != "N":
                    raise SourceError(f"{path}: {tokens[1]} stands in {tokens[index + 5]}, not R0")
                origins[tokens[1]] = (int(tokens[index + 2]) / dbu, int(tokens[index + 3]) / dbu)
    via_section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END\s+VIAS", text, re.M | re.S)
    joining = set()
    for item in (via_section.group(1).split(";") if via_section else []):
        words = item.split()
        if len(words) > 1 and re.search(r"\b%s\b" % pin_layer, item) and re.search(r"\b%s\b" % strap_layer, item):
            joining.add(words[1])

    straps = {net: [] for net in nets}
    vias = {net: [] for net in nets}
    net = None
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.M | re.S)
    if not special:
        raise SourceError(f"{path} has no SPECIALNETS section")
    stripe = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
    via = re.compile(r"(?:ROUTED|NEW)\s+\S+\s+\d+\s+(?:\+\s+SHAPE\s+\S+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*$")
    for line in special.group(1).splitlines():
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            net = match.group(1)
        if net not in nets:
            continue
        match = stripe.search(line)
        if match and match.group(1) == strap_layer:
            x1, y1 = int(match.group(3)), int(match.group(4))
            x2 = x1 if match.group(5) == "*" else int(match.group(5))
            y2 = y1 if match.group(6) == "*" else int(match.group(6))
            if x1 == x2:
                straps[net].append((x1 / dbu, int(match.group(2)) / dbu, min(y1, y2) / dbu, max(y1, y2) / dbu))
            continue
        match = via.search(line)
        if match and match.group(3) in joining:
            vias[net].append((int(match.group(1)) / dbu, int(match.group(2)) / dbu))
    return origins, straps, vias


def compare_top(top, expected_origins, straps, size, points, tolerance):
    """Problems where the top's layout differs from the computed tiles,
    straps and points."""
    origins, top_straps, vias = top
    problems = []
    if set(origins) != set(expected_origins):
        problems.append(f"the top places {sorted(origins)}, the settings give {sorted(expected_origins)}")
    for name, (x, y) in sorted(origins.items()):
        expected = expected_origins.get(name)
        if expected and (abs(expected[0] - x) > tolerance or abs(expected[1] - y) > tolerance):
            problems.append(f"{name} stands at ({x:.3f}, {y:.3f}), the settings give ({expected[0]:.3f}, {expected[1]:.3f})")
        for net, centres in straps.items():
            over = sorted(centre for centre, width, low, high in top_straps[net]
                          if low <= y and high >= y + size[1] and x < centre < x + size[0])
            wanted = sorted(centre for centre in centres if x < centre < x + size[0])
            if len(over) != len(wanted) or any(abs(a - b) > tolerance for a, b in zip(over, wanted)):
                problems.append(f"{name}: the top's {net} straps over the tile stand at "
                                f"{[round(c - x, 3) for c in over]}, computed {[round(c - x, 3) for c in wanted]}")
            seen = [(px - x, py - y) for px, py in vias[net] if x <= px <= x + size[0] and y <= py <= y + size[1]]
            computed = [(px, py) for px, py, _ in points[name][net]]
            missing = [point for point in computed
                       if not any(abs(point[0] - sx) <= tolerance and abs(point[1] - sy) <= tolerance for sx, sy in seen)]
            extra = [point for point in seen
                     if not any(abs(point[0] - cx) <= tolerance and abs(point[1] - cy) <= tolerance for cx, cy in computed)]
            if missing or extra:
                sample = sorted(missing or extra)[0]
                problems.append(f"{name}: {len(missing)} {net} points have no via in the top and "
                                f"{len(extra)} vias no point (first at {sample[0]:.3f}, {sample[1]:.3f})")
    return problems


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Feed points of the tile's drop analysis where the top's straps cross its pins")
    parser.add_argument("pins", help="the tile's DEF or LEF, for its supply pins")
    parser.add_argument("output", help="TOML file to write")
    parser.add_argument("--config", default="flow/top/config.mk", help="the top's flow settings")
    parser.add_argument("--pdn", default="flow/top/pdn.tcl", help="the top's grid script")
    parser.add_argument("--top-def", help="the top's DEF with its grid, to check the points against")
    parser.add_argument("--pin-layer", default="M6")
    parser.add_argument("--strap-layer", default="M7")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--master", default="bin_tile")
    args = parser.parse_args()

    if os.path.exists(args.output):
        os.remove(args.output)

    try:
        settings = read_settings(args.config)
        grid = read_grid(args.pdn, settings, args.strap_layer)
        nets = grid["order"]
        if args.pins.endswith(".lef"):
            pins = pins_from_lef(args.pins, nets, args.pin_layer)
            size_match = re.search(r"^\s*MACRO\s+%s\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(args.master),
                                   open(args.pins, encoding="utf-8").read(), re.M | re.S)
            if not size_match:
                raise SourceError(f"{args.pins} has no SIZE for {args.master}")
            size = (float(size_match.group(1)), float(size_match.group(2)))
        else:
            pins = pins_from_def(args.pins, nets, args.pin_layer)
            text, dbu = read_def_text(args.pins)
            die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
            if not die:
                raise SourceError(f"{args.pins} has no rectangular DIEAREA")
            x1, y1, x2, y2 = (int(value) / dbu for value in die.groups())
            size = (x2 - x1, y2 - y1)
        for net in nets:
            if not pins[net]:
                raise SourceError(f"{args.pins} has no {net} pin on {args.pin_layer}")

        core = [float(value) for value in settings["CORE_AREA"].split()]
        core_xs, core_ys = core[0::2], core[1::2]
        straps = grid_straps(grid, core_xs[0], max(core_xs))
        origins = tile_origins(settings, args.tiles)

        points = {}
        for name, origin in origins.items():
            if origin[1] < min(core_ys) or origin[1] + size[1] > max(core_ys):
                raise SourceError(f"{name} at ({origin[0]:.3f}, {origin[1]:.3f}) leaves the core")
            points[name] = crossings(pins, straps, grid["width"], origin)
            for net in nets:
                if not points[name][net]:
                    raise SourceError(f"no {net} pin of {name} on {args.pin_layer} meets a {net} {args.strap_layer} strap")

        if args.top_def:
            top = read_top_def(args.top_def, args.master, args.pin_layer, args.strap_layer, nets)
            problems = compare_top(top, origins, straps, size, points, 0.002)
            if problems:
                raise SourceError("the top's layout differs: " + "; ".join(problems[:6]))
    except SourceError as error:
        print(f"tile_sources: FAIL {error}", file=sys.stderr)
        sys.exit(1)

    # Every tile is R0 and the columns stand a whole number of strap periods
    # apart, so all tiles should see the same points. Where they do not, the
    # tile with the fewest points of a net is written for that net (the
    # first such tile on a tie), and the others' largest shift is reported.
    chosen = {}
    for net in nets:
        variants = {}
        for name in origins:
            variants.setdefault(tuple((x, y) for x, y, _ in points[name][net]), []).append(name)
        written = min(variants, key=len)
        chosen[net] = (variants[written][0], list(written))
        if len(variants) > 1:
            print(f"tile_sources: the tiles see different {net} points; {variants[written][0]} is written")
            for variant, names in variants.items():
                shift = max(min(abs(x - wx) + abs(y - wy) for wx, wy in written) for x, y in variant)
                print(f"tile_sources:   {', '.join(names)}: {len(variant)} points, up to {shift:.3f} um "
                      f"from the nearest written one")

    with open(args.output, "w") as handle:
        handle.write("# " + "=" * 76 + "\n")
        handle.write("# tile_sources.toml    Feed points of the tile's drop analysis\n")
        handle.write("# " + "=" * 76 + "\n")
        handle.write(f"# {args.strap_layer} straps of the top over the tile's {args.pin_layer} pins, "
                     f"in the tile's coordinates,\n# written by scripts/tile_sources.py\n\n")
        handle.write("[power.sources]\n")
        for net in nets:
            handle.write(f"{net} = [\n")
            for x, y in chosen[net][1]:
                handle.write(f'  ["{args.pin_layer}", {x:.4f}, {y:.4f}],\n')
            handle.write("]\n")

    for net in nets:
        name, written = chosen[net]
        partial = sum(1 for *_, overlap in points[name][net] if overlap < grid["width"] - 1e-6)
        columns = sorted({x for x, _ in written})
        print(f"tile_sources: {net} {len(written)} points, {len(columns)} straps over "
              f"{len(pins[net])} pins, {partial} where a strap overlaps a pin only in part")
    if args.top_def:
        print(f"tile_sources: every point lies on a via of the top's {args.top_def}")


if __name__ == "__main__":
    main()
