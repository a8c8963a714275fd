#!/usr/bin/env python3
# ============================================================================
# lef_pin_table.py    Pin table by edge from a block's LEF
# ============================================================================

import argparse
import re
import sys
import textwrap
from pathlib import Path

# Distance within which a pin shape counts as on an edge, in um
EDGE_TOLERANCE = 0.2

BUS_BIT = re.compile(r"^(?P<base>.+)\[(?P<bit>\d+)\]$")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "OUTPUT TRISTATE": "out"}


class TableError(Exception):
    """A part of the inputs that cannot be read or placed."""


# ============================================================================
# LEF
# ============================================================================

# Statements that open or close a block and take no semicolon
BLOCK_WORDS = ("MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS", "LAYER", "SITE", "VIA")


def statements(path):
    """Each statement of the file as (line number, words), comments dropped."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    words = []
    start = None
    for number, line in enumerate(text.splitlines(), 1):
        line_words = line.split("#", 1)[0].split()
        if not line_words:
            continue
        if not words:
            start = number
        words.extend(line_words)
        if words[-1].endswith(";"):
            words[-1] = words[-1][:-1]
            yield start, [word for word in words if word]
            words = []
        elif len(words) == len(line_words) and words[0] in BLOCK_WORDS:
            yield start, words
            words = []
    if words:
        raise TableError(f"{path}:{start}: statement '{' '.join(words)}' has no end")


def read_lef(path, macro_name):
    """SIZE and pins of one macro: {name: {direction, use, shapes: [(layer, x1, y1, x2, y2)]}}."""
    size = None
    pins = {}
    macro = None
    pin = None
    in_port = False
    in_obs = False
    layer = None
    found = False
    for number, words in statements(path):
        where = f"{path}:{number}"
        keyword = words[0]
        if macro is None:
            if keyword == "MACRO":
                macro = words[1]
            elif keyword == "END" and len(words) == 2 and words[1] == "LIBRARY":
                break
            continue
        if in_obs:
            if words == ["END"]:
                in_obs = False
            continue
        if pin is None:
            if keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": [], "line": number}
                if pin["name"] in pins:
                    raise TableError(f"{where}: PIN {pin['name']} appears twice")
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise TableError(f"{where}: cannot read SIZE '{' '.join(words)}'")
                size = (float(words[1]), float(words[3]))
            elif keyword == "END" and len(words) == 2 and words[1] == macro:
                if macro == macro_name:
                    found = True
                    break
                macro, pins, size = None, {}, None
            elif keyword in ("MACRO", "END"):
                raise TableError(f"{where}: MACRO {macro} has no END")
            continue
        if in_port:
            if words == ["END"]:
                in_port = False
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None:
                    raise TableError(f"{where}: RECT of pin {pin['name']} before any LAYER")
                try:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                except ValueError:
                    raise TableError(f"{where}: cannot read RECT '{' '.join(words)}' in pin {pin['name']}")
                pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif keyword in ("PIN", "MACRO", "END"):
                raise TableError(f"{where}: PIN {pin['name']} has no END")
            else:
                raise TableError(f"{where}: cannot read '{' '.join(words)} ;' in a port of pin {pin['name']}")
            continue
        if keyword == "DIRECTION":
            direction = " ".join(words[1:])
            if direction not in DIRECTIONS:
                raise TableError(f"{where}: pin {pin['name']} has direction {direction}")
            pin["direction"] = DIRECTIONS[direction]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "PORT":
            in_port = True
            layer = None
        elif keyword == "END" and len(words) == 2 and words[1] == pin["name"]:
            pins[pin["name"]] = pin
            pin = None
        elif keyword in ("PIN", "MACRO", "END", "OBS"):
            raise TableError(f"{where}: PIN {pin['name']} has no END")
        elif keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA"):
            continue
        else:
            raise TableError(f"{where}: cannot read '{' '.join(words)} ;' in pin {pin['name']}")
    if not found:
        if pin is not None:
            raise TableError(f"{path}:{pin['line']}: PIN {pin['name']} has no END")
        raise TableError(f"{path}: no complete MACRO {macro_name}")
    if size is None:
        raise TableError(f"{path}: MACRO {macro_name} has no SIZE")
    if not pins:
        raise TableError(f"{path}: MACRO {macro_name} has no pins")
    for pin in pins.values():
        if pin["direction"] is None:
            raise TableError(f"{path}:{pin['line']}: pin {pin['name']} has no DIRECTION")
        if not pin["shapes"]:
            raise TableError(f"{path}:{pin['line']}: pin {pin['name']} has no shape on a layer")
    return size, pins


# ============================================================================
# Outline
# ============================================================================

def read_outline(path):
    """The DIEAREA polygon of a DEF, in um, read from its header."""
    units = None
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                if line.startswith("DIEAREA"):
                    if units is None:
                        raise TableError(f"{path}: DIEAREA before UNITS")
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    points = [(x / units, y / units) for x, y in zip(numbers[0::2], numbers[1::2])]
                    if len(points) == 2:
                        (x1, y1), (x2, y2) = points
                        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
                    return points
                if line.startswith(("COMPONENTS", "PINS", "ROW")):
                    break
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    raise TableError(f"{path}: no DIEAREA in the header")


def edges_of(outline):
    """Each edge as (name, axis, fixed coordinate, low, high), named by the side it faces."""
    area = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]))
    clockwise = area < 0
    edges = []
    for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
        if y1 == y2 and x1 != x2:
            going_east = x2 > x1
            facing = "south" if going_east != clockwise else "north"
            edges.append({"facing": facing, "axis": "x", "fixed": y1, "low": min(x1, x2), "high": max(x1, x2)})
        elif x1 == x2 and y1 != y2:
            going_north = y2 > y1
            facing = "east" if going_north != clockwise else "west"
            edges.append({"facing": facing, "axis": "y", "fixed": x1, "low": min(y1, y2), "high": max(y1, y2)})
        elif (x1, y1) != (x2, y2):
            raise TableError(f"outline edge ({x1}, {y1}) to ({x2}, {y2}) is not rectilinear")
    # An edge inside the bounding box belongs to a notch
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    for edge in edges:
        fixed = "y" if edge["axis"] == "x" else "x"
        box = (min(ys), max(ys)) if fixed == "y" else (min(xs), max(xs))
        edge["name"] = f"{edge['facing']}, {fixed} = {edge['fixed']:g}"
        if edge["fixed"] not in box:
            edge["name"] += ", notch"
    return edges


def edge_of(pin, edges):
    """The edge that every shape of the pin lies on, and the position along it."""
    layer, x1, y1, x2, y2 = pin["shapes"][0]
    for edge in edges:
        if edge["axis"] == "x":
            near = min(abs(y1 - edge["fixed"]), abs(y2 - edge["fixed"]))
            along = (x1 + x2) / 2
        else:
            near = min(abs(x1 - edge["fixed"]), abs(x2 - edge["fixed"]))
            along = (y1 + y2) / 2
        if near <= EDGE_TOLERANCE and edge["low"] <= along <= edge["high"]:
            return edge, along
    return None, None


# ============================================================================
# Table
# ============================================================================

def rows_of(pins, edges):
    """Signal pins grouped by bus, edge, layer and direction; supply pins apart."""
    placed = []
    supplies = []
    for pin in pins.values():
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append((pin, layers))
            continue
        if len(layers) != 1:
            raise TableError(f"pin {pin['name']} has shapes on {', '.join(layers)}")
        edge, along = edge_of(pin, edges)
        if edge is None:
            raise TableError(f"pin {pin['name']} lies on no edge of the outline")
        match = BUS_BIT.match(pin["name"])
        base, bit = (match.group("base"), int(match.group("bit"))) if match else (pin["name"], None)
        placed.append({"base": base, "bit": bit, "edge": edge["name"], "layer": layers[0],
                       "direction": pin["direction"], "along": along, "axis": edge["axis"]})

    groups = {}
    for entry in placed:
        key = (entry["base"], entry["edge"], entry["layer"], entry["direction"], entry["bit"] is None)
        groups.setdefault(key, []).append(entry)

    rows = []
    for (base, edge, layer, direction, single), members in groups.items():
        if single:
            entry = members[0]
            rows.append({"name": base, "edge": edge, "layer": layer, "direction": direction,
                         "first": entry["along"], "last": None, "pitch": None, "axis": entry["axis"], "count": 1})
            continue
        members.sort(key=lambda entry: entry["bit"])
        run = [members[0]]
        for entry in members[1:] + [None]:
            if entry is not None and entry["bit"] == run[-1]["bit"] + 1:
                run.append(entry)
                continue
            low, high = run[0], run[-1]
            name = f"{base}[{high['bit']}:{low['bit']}]" if len(run) > 1 else f"{base}[{low['bit']}]"
            pitch = abs(high["along"] - low["along"]) / (len(run) - 1) if len(run) > 1 else None
            rows.append({"name": name, "edge": edge, "layer": layer, "direction": direction,
                         "first": low["along"], "last": high["along"] if len(run) > 1 else None,
                         "pitch": pitch, "axis": low["axis"], "count": len(run)})
            run = [entry] if entry is not None else []

    order = {edge["name"]: index for index, edge in enumerate(edges)}
    rows.sort(key=lambda row: (order[row["edge"]], min(row["first"], row["last"] if row["last"] is not None else row["first"])))
    return rows, supplies


def rst_table(headings, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *lines)]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(cell.ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    for line in lines:
        text.append(" ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return "\n".join(text)


def write_table(path, lef, outline_path, rows, supplies):
    lines = []
    for row in rows:
        coordinate = row["axis"]
        position = f"{coordinate} {row['first']:.3f}"
        if row["last"] is not None:
            position = f"{coordinate} {row['first']:.3f} to {row['last']:.3f}"
        pitch = f"{row['pitch']:.3f}" if row["pitch"] is not None else "--"
        lines.append([row["name"], row["direction"], row["layer"], row["edge"], position, pitch])
    for pin, layers in sorted(supplies, key=lambda item: item[0]["name"]):
        lines.append([pin["name"], pin["direction"], "/".join(layers), "area",
                      f"{len(pin['shapes'])} straps", "--"])

    banner = "=" * 75
    text = [
        f".. {banner}",
        f".. {Path(path).name}    Pins of the block by edge (generated)",
        f".. {banner}",
    ]
    note = (f"Generated by scripts/lef_pin_table.py from {lef} and the outline of {outline_path}. "
            "Do not edit: make integration-tables writes it again from the layout.")
    text += [f".. {line}" for line in textwrap.wrap(note, 74, break_long_words=False, break_on_hyphens=False)]
    text += [
        "",
        rst_table(["Pins", "Dir", "Layer", "Edge", "Position (um)", "Pitch (um)"], lines),
        "",
    ]
    Path(path).write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="RST table of a block's pins by edge, from its LEF")
    parser.add_argument("lef", help="abstract LEF of the block")
    parser.add_argument("output", help="RST file to write")
    parser.add_argument("--macro", required=True, help="macro to read")
    parser.add_argument("--outline", required=True, help="DEF whose DIEAREA is the block's outline")
    args = parser.parse_args()

    try:
        size, pins = read_lef(args.lef, args.macro)
        outline = read_outline(args.outline)
        width = max(x for x, _ in outline) - min(x for x, _ in outline)
        height = max(y for _, y in outline) - min(y for _, y in outline)
        if abs(width - size[0]) > 1e-6 or abs(height - size[1]) > 1e-6:
            raise TableError(f"SIZE {size[0]:g} BY {size[1]:g} is not the outline's bounding box {width:g} by {height:g}")
        rows, supplies = rows_of(pins, edges_of(outline))
    except TableError as error:
        print(f"lef_pin_table: FAIL {error}", file=sys.stderr)
        sys.exit(1)

    write_table(args.output, args.lef, args.outline, rows, supplies)
    signals = sum(row["count"] for row in rows)
    print(f"lef_pin_table: {signals} signal pins in {len(rows)} rows, {len(supplies)} supply pins, {args.output}")


if __name__ == "__main__":
    main()
