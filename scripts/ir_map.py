#!/usr/bin/env python3
# ============================================================================
# ir_map.py    Static IR drop maps and hot spots per rail
# ============================================================================
"""Draws the sign-off's static drop of each rail of a level and names its
hot spots."""

import argparse
import math
import os
import re
import struct
import sys
import zlib

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class MapError(Exception):
    """An input that cannot be read or a drop beyond the limit."""


# ============================================================================
# Sign-off results
# ============================================================================

LOG_LINES = {
    "supply": re.compile(r"^\s*Supply voltage\s*:\s*(\S+)\s*V\s*$"),
    "worst": re.compile(r"^\s*Worstcase IR drop\s*:\s*(\S+)\s*V\s*$"),
    "percent": re.compile(r"^\s*Percentage drop\s*:\s*(\S+)\s*%\s*$"),
}


def read_log(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            lines = handle.readlines()
    except OSError as error:
        raise MapError(f"cannot read {path}: {error}") from error
    found = {}
    for number, line in enumerate(lines, 1):
        for key, pattern in LOG_LINES.items():
            match = pattern.match(line)
            if match:
                try:
                    found[key] = float(match.group(1))
                except ValueError as error:
                    raise MapError(f"{path}:{number}: cannot read '{line.strip()}'") from error
    if "worst" not in found:
        raise MapError(f"{path} has no 'Worstcase IR drop' line")
    return found


def read_voltages(path):
    """Pins of the rail as (instance, x, y, volts), coordinates in um."""
    pins = []
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            header = handle.readline().rstrip("\r\n")
            if header.split(",") != HEADER:
                raise MapError(f"{path}:1: header is '{header}', not '{','.join(HEADER)}'")
            for number, line in enumerate(handle, 2):
                # The instance name is split off from the right, because it
                # is the only field that may hold a comma.
                fields = line.rstrip("\r\n").rsplit(",", 5)
                try:
                    if len(fields) != 6 or not line.endswith("\n"):
                        raise ValueError
                    x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
                    if not all(math.isfinite(value) for value in (x, y, volts)) or not fields[0]:
                        raise ValueError
                except ValueError:
                    raise MapError(f"{path}:{number}: cannot read '{line.strip()[:100]}'") from None
                pins.append((fields[0], x, y, volts))
    except OSError as error:
        raise MapError(f"cannot read {path}: {error}") from error
    if not pins:
        raise MapError(f"{path} holds no pins")
    return pins


# ============================================================================
# Layout
# ============================================================================

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            with open(path, encoding="utf-8", errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            raise MapError(f"cannot read {path}: {error}") from error
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def read_def(path, sizes):
    """Outline polygon, component names and placed macro boxes, in um."""
    outline = None
    dbu = None
    names = set()
    macros = {}
    statement = ""
    inside = False
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                if not inside:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        dbu = float(line.split()[3])
                    elif line.startswith("DIEAREA"):
                        outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                    elif line.startswith("COMPONENTS"):
                        inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                statement += line
                if ";" not in line:
                    continue
                words = statement.split()
                statement = ""
                if len(words) < 3 or words[0] != "-":
                    continue
                names.add(words[1])
                if words[2] in sizes:
                    placed = PLACEMENT.search(" ".join(words))
                    if not placed:
                        raise MapError(f"{path}: macro {words[1]} is not placed")
                    macros[words[1]] = (words[2], int(placed.group(1)), int(placed.group(2)), placed.group(3))
    except OSError as error:
        raise MapError(f"cannot read {path}: {error}") from error
    if dbu is None or not outline or len(outline) < 2:
        raise MapError(f"{path} has no UNITS or DIEAREA")
    if not names:
        raise MapError(f"{path} has no COMPONENTS")

    if len(outline) == 2:
        (x1, y1), (x2, y2) = outline
        outline = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    outline = [(x / dbu, y / dbu) for x, y in outline]

    boxes = {}
    for name, (master, x, y, orient) in macros.items():
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (master, x / dbu, y / dbu, x / dbu + width, y / dbu + height)
    return outline, names, boxes


# ============================================================================
# Units and hot spots
# ============================================================================

def plain(name):
    return name.replace("\\", "")


def unit_of(instance, macros):
    """Instance name up to its second level of hierarchy, or None for a
    cell of the level's own (fillers, taps, repair buffers)."""
    parts = plain(instance).split(".")
    if instance in macros:
        return ".".join(parts[:2])
    if len(parts) < 2:
        return None
    return ".".join(parts[:-1][:2])


def area_unit(pins, units, centre, radius, level):
    """The unit with the most pins within radius of centre, widening the
    circle until one is found."""
    while True:
        counts = {}
        for (_, x, y, _), unit in zip(pins, units):
            if unit and (x - centre[0]) ** 2 + (y - centre[1]) ** 2 <= radius ** 2:
                counts[unit] = counts.get(unit, 0) + 1
        if counts:
            return max(sorted(counts), key=counts.get)
        if radius > 1000:
            return level
        radius *= 2


def hot_spots(pins, drops, units, count, spacing, radius, level):
    chosen = []
    for index in sorted(range(len(pins)), key=drops.__getitem__, reverse=True):
        _, x, y, _ = pins[index]
        if any((x - pins[other][1]) ** 2 + (y - pins[other][2]) ** 2 < spacing ** 2 for other in chosen):
            continue
        chosen.append(index)
        if len(chosen) == count:
            break
    spots = []
    for index in chosen:
        instance, x, y, _ = pins[index]
        unit = units[index] or area_unit(pins, units, (x, y), radius, level)
        spots.append({"instance": instance, "x": x, "y": y, "drop": drops[index], "unit": unit})
    return spots


# ============================================================================
# Picture
# ============================================================================

WHITE, BLACK, EMPTY, FRAME, OVER = range(5)
RAMP_FIRST = 8
RAMP_LEVELS = 240
UI_COLOURS = [(255, 255, 255), (0, 0, 0), (226, 226, 226), (70, 70, 70), (255, 0, 255)]

# Blue through green and yellow to red, close to a turbo scale
RAMP_STOPS = [
    (0.000, (48, 18, 59)),
    (0.125, (70, 98, 216)),
    (0.250, (54, 170, 249)),
    (0.375, (26, 228, 182)),
    (0.500, (114, 254, 94)),
    (0.625, (200, 239, 52)),
    (0.750, (250, 186, 57)),
    (0.875, (246, 107, 25)),
    (1.000, (202, 42, 4)),
]


def ramp(fraction):
    for (low, low_rgb), (high, high_rgb) in zip(RAMP_STOPS, RAMP_STOPS[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb))
    return RAMP_STOPS[-1][1]


def palette():
    colours = UI_COLOURS + [(0, 0, 0)] * (RAMP_FIRST - len(UI_COLOURS))
    colours += [ramp((level + 0.5) / RAMP_LEVELS) for level in range(RAMP_LEVELS)]
    return colours


def colour_of(drop, limit):
    if drop > limit:
        return OVER
    level = int(max(drop, 0.0) / limit * RAMP_LEVELS)
    return RAMP_FIRST + min(level, RAMP_LEVELS - 1)


# 5 x 7 glyphs, rows from the top
GLYPHS = """
0 .###. #...# #..## #.#.# ##..# #...# .###.
1 ..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.
2 .###. #...# ....# ...#. ..#.. .#... #####
3 ##### ...#. ..#.. ...#. ....# #...# .###.
4 ...#. ..##. .#.#. #..#. ##### ...#. ...#.
5 ##### #.... ####. ....# ....# #...# .###.
6 ..##. .#... #.... ####. #...# #...# .###.
7 ##### ....# ...#. ..#.. .#... .#... .#...
8 .###. #...# #...# .###. #...# #...# .###.
9 .###. #...# #...# .#### ....# ...#. .##..
. ..... ..... ..... ..... ..... .##.. .##..
, ..... ..... ..... ..... .##.. ..#.. .#...
% ##... ##..# ...#. ..#.. .#... #..## ...##
- ..... ..... ..... ##### ..... ..... .....
_ ..... ..... ..... ..... ..... ..... #####
: ..... .##.. .##.. ..... .##.. .##.. .....
( ...#. ..#.. .#... .#... .#... ..#.. ...#.
) .#... ..#.. ...#. ...#. ...#. ..#.. .#...
[ .###. .#... .#... .#... .#... .#... .###.
] .###. ...#. ...#. ...#. ...#. ...#. .###.
/ ..... ....# ...#. ..#.. .#... #.... .....
= ..... ..... ##### ..... ##### ..... .....
> .#... ..#.. ...#. ....# ...#. ..#.. .#...
A .###. #...# #...# ##### #...# #...# #...#
B ####. #...# #...# ####. #...# #...# ####.
C .###. #...# #.... #.... #.... #...# .###.
D ###.. #..#. #...# #...# #...# #..#. ###..
E ##### #.... #.... ####. #.... #.... #####
F ##### #.... #.... ####. #.... #.... #....
G .###. #...# #.... #.### #...# #...# .####
H #...# #...# #...# ##### #...# #...# #...#
I .###. ..#.. ..#.. ..#.. ..#.. ..#.. .###.
J ..### ...#. ...#. ...#. ...#. #..#. .##..
K #...# #..#. #.#.. ##... #.#.. #..#. #...#
L #.... #.... #.... #.... #.... #.... #####
M #...# ##.## #.#.# #.#.# #...# #...# #...#
N #...# #...# ##..# #.#.# #..## #...# #...#
O .###. #...# #...# #...# #...# #...# .###.
P ####. #...# #...# ####. #.... #.... #....
Q .###. #...# #...# #...# #.#.# #..#. .##.#
R ####. #...# #...# ####. #.#.. #..#. #...#
S .#### #.... #.... .###. ....# ....# ####.
T ##### ..#.. ..#.. ..#.. ..#.. ..#.. ..#..
U #...# #...# #...# #...# #...# #...# .###.
V #...# #...# #...# #...# #...# .#.#. ..#..
W #...# #...# #...# #.#.# #.#.# #.#.# .#.#.
X #...# #...# .#.#. ..#.. .#.#. #...# #...#
Y #...# #...# .#.#. ..#.. ..#.. ..#.. ..#..
Z ##### ....# ...#. ..#.. .#... #.... #####
a ..... ..... .###. ....# .#### #...# .####
b #.... #.... #.##. ##..# #...# #...# ####.
c ..... ..... .###. #.... #.... #...# .###.
d ....# ....# .##.# #..## #...# #...# .####
e ..... ..... .###. #...# ##### #.... .###.
f ..##. .#..# .#... ###.. .#... .#... .#...
g ..... .#### #...# #...# .#### ....# .###.
h #.... #.... #.##. ##..# #...# #...# #...#
i ..#.. ..... .##.. ..#.. ..#.. ..#.. .###.
j ...#. ..... ..##. ...#. ...#. #..#. .##..
k #.... #.... #..#. #.#.. ##... #.#.. #..#.
l .##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.
m ..... ..... ##.#. #.#.# #.#.# #...# #...#
n ..... ..... #.##. ##..# #...# #...# #...#
o ..... ..... .###. #...# #...# #...# .###.
p ..... ..... ####. #...# ####. #.... #....
q ..... ..... .##.# #..## .#### ....# ....#
r ..... ..... #.##. ##..# #.... #.... #....
s ..... ..... .###. #.... .###. ....# ####.
t .#... .#... ###.. .#... .#... .#..# ..##.
u ..... ..... #...# #...# #...# #..## .##.#
v ..... ..... #...# #...# #...# .#.#. ..#..
w ..... ..... #...# #...# #.#.# #.#.# .#.#.
x ..... ..... #...# .#.#. ..#.. .#.#. #...#
y ..... ..... #...# #...# .#### ....# .###.
z ..... ..... ##### ...#. ..#.. .#... #####
"""
FONT = {line[0]: line[2:].split() for line in GLYPHS.strip().splitlines()}


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray([WHITE]) * (width * height)

    def dot(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y * self.width + x] = colour

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(x0, 0), min(x1, self.width)
        for y in range(max(y0, 0), min(y1, self.height)):
            start = y * self.width
            self.pixels[start + x0:start + x1] = bytes([colour]) * max(x1 - x0, 0)

    def frame(self, x0, y0, x1, y1, colour, thickness=1):
        self.fill(x0, y0, x1, y0 + thickness, colour)
        self.fill(x0, y1 - thickness, x1, y1, colour)
        self.fill(x0, y0, x0 + thickness, y1, colour)
        self.fill(x1 - thickness, y0, x1, y1, colour)

    def text(self, x, y, string, colour=BLACK, scale=2):
        for character in string:
            rows = FONT.get(character)
            if rows:
                for row, bits in enumerate(rows):
                    for column, bit in enumerate(bits):
                        if bit == "#":
                            self.fill(x + column * scale, y + row * scale,
                                      x + (column + 1) * scale, y + (row + 1) * scale, colour)
            x += 6 * scale

    def png(self, colours):
        rows = b"".join(b"\x00" + bytes(self.pixels[y * self.width:(y + 1) * self.width])
                        for y in range(self.height))

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)
        return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                + chunk(b"PLTE", b"".join(bytes(colour) for colour in colours))
                + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def text_width(string, scale=2):
    return len(string) * 6 * scale - scale


def inside_spans(outline, y):
    """X spans of a rectilinear outline at height y, from its vertical edges."""
    crossings = []
    for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
        if x1 == x2 and min(y1, y2) <= y < max(y1, y2):
            crossings.append(x1)
    crossings.sort()
    return list(zip(crossings[0::2], crossings[1::2]))


MARGIN = 12
TITLE_HEIGHT = 34
LEGEND_WIDTH = 152


def draw_map(title, outline, macros, pins, drops, limit, supply, spots, map_long, bin_px):
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    left, bottom, right, top = min(xs), min(ys), max(xs), max(ys)
    scale = map_long / max(right - left, top - bottom)
    map_width = round((right - left) * scale)
    map_height = round((top - bottom) * scale)
    canvas = Canvas(MARGIN + map_width + 2 * MARGIN + LEGEND_WIDTH + MARGIN,
                    TITLE_HEIGHT + max(map_height, 360) + MARGIN)
    origin_x, origin_y = MARGIN, TITLE_HEIGHT

    def to_pixel(x, y):
        return (origin_x + min(int((x - left) * scale), map_width - 1),
                origin_y + min(int((top - y) * scale), map_height - 1))

    # Outline area
    for row in range(map_height):
        height = top - (row + 0.5) / scale
        for low, high in inside_spans(outline, height):
            canvas.fill(origin_x + round((low - left) * scale), origin_y + row,
                        origin_x + round((high - left) * scale), origin_y + row + 1, EMPTY)

    # Cell pins, binned by maximum
    bins = {}
    macro_pins = []
    for (instance, x, y, _), drop in zip(pins, drops):
        if instance in macros:
            macro_pins.append((x, y, drop))
            continue
        column, row = to_pixel(x, y)
        key = ((column - origin_x) // bin_px, (row - origin_y) // bin_px)
        if drop > bins.get(key, -1.0):
            bins[key] = drop
    for (column, row), drop in bins.items():
        colour = colour_of(drop, limit)
        for py in range(origin_y + row * bin_px, min(origin_y + (row + 1) * bin_px, origin_y + map_height)):
            for px in range(origin_x + column * bin_px, min(origin_x + (column + 1) * bin_px, origin_x + map_width)):
                if canvas.pixels[py * canvas.width + px] != WHITE:
                    canvas.pixels[py * canvas.width + px] = colour

    # Macros and outline
    for master, x1, y1, x2, y2 in macros.values():
        px1, py2 = to_pixel(x1, y1)
        px2, py1 = to_pixel(x2, y2)
        canvas.frame(px1, py1, px2 + 1, py2 + 1, FRAME)
    for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
        px1, py1 = to_pixel(x1, y1)
        px2, py2 = to_pixel(x2, y2)
        canvas.fill(min(px1, px2) - 1, min(py1, py2) - 1, max(px1, px2) + 2, max(py1, py2) + 2, BLACK)

    # Macro pins are single points, drawn as framed dots
    for x, y, drop in sorted(macro_pins, key=lambda pin: pin[2]):
        px, py = to_pixel(x, y)
        canvas.fill(px - 2, py - 2, px + 3, py + 3, BLACK)
        canvas.fill(px - 1, py - 1, px + 2, py + 2, colour_of(drop, limit))

    # Hot spots
    for rank, spot in enumerate(spots, 1):
        px, py = to_pixel(spot["x"], spot["y"])
        canvas.frame(px - 7, py - 7, px + 8, py + 8, WHITE, 3)
        canvas.frame(px - 6, py - 6, px + 7, py + 7, BLACK, 1)
        label_x = min(px + 9, origin_x + map_width - 12)
        label_y = max(py - 22, origin_y)
        canvas.fill(label_x - 2, label_y - 2, label_x + 12, label_y + 16, WHITE)
        canvas.text(label_x, label_y, str(rank))

    canvas.text(MARGIN, 10, title)
    draw_legend(canvas, origin_x + map_width + 2 * MARGIN, origin_y, limit, supply, max(drops))
    return canvas


def draw_legend(canvas, x, y, limit, supply, worst):
    label_width = text_width("00.00")
    bar_x = x + label_width + 6
    bar_top = y + 52
    bar_height = 240

    canvas.text(x + label_width - text_width("mV"), y, "mV")
    canvas.text(bar_x + 26, y, "%")
    canvas.fill(bar_x, y + 24, bar_x + 16, y + 40, OVER)
    canvas.frame(bar_x, y + 24, bar_x + 16, y + 40, BLACK)
    canvas.text(bar_x + 26, y + 26, "over")

    for row in range(bar_height):
        level = RAMP_FIRST + (bar_height - 1 - row) * RAMP_LEVELS // bar_height
        canvas.fill(bar_x, bar_top + row, bar_x + 16, bar_top + row + 1, level)
    canvas.frame(bar_x, bar_top, bar_x + 16, bar_top + bar_height, BLACK)

    for step in range(5):
        value = limit * step / 4
        row = bar_top + bar_height - 1 - round((bar_height - 1) * step / 4)
        canvas.fill(bar_x - 4, row, bar_x, row + 1, BLACK)
        canvas.fill(bar_x + 16, row, bar_x + 20, row + 1, BLACK)
        millivolts = f"{value * 1e3:.2f}"
        canvas.text(x + label_width - text_width(millivolts), row - 7, millivolts)
        canvas.text(bar_x + 26, row - 7, f"{value / supply * 100:.2f}")

    # Worst drop as a pointer on the bar
    row = bar_top + bar_height - 1 - round((bar_height - 1) * min(max(worst, 0.0) / limit, 1.0))
    canvas.fill(bar_x - 3, row - 2, bar_x + 19, row + 3, WHITE)
    canvas.fill(bar_x - 3, row - 1, bar_x + 19, row + 2, BLACK)

    line = bar_top + bar_height + 18
    canvas.text(x, line, f"max {worst * 1e3:.2f} mV")
    canvas.text(x, line + 20, f"    {worst / supply * 100:.2f}%")
    canvas.text(x, line + 46, f"supply {supply:.3g} V")


# ============================================================================
# Main
# ============================================================================

def analyse_rail(args, net, log, ground, level_volts, supply, outline, names, macros):
    pins = read_voltages(os.path.join(args.ir, f"{net}.voltage.csv"))
    if ground:
        drops = [volts - level_volts for _, _, _, volts in pins]
    else:
        drops = [level_volts - volts for _, _, _, volts in pins]

    # Results of another layout, or cut short at a row boundary
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    stray = [pin for pin in pins
             if not (min(xs) - 0.01 <= pin[1] <= max(xs) + 0.01 and min(ys) - 0.01 <= pin[2] <= max(ys) + 0.01)]
    if stray:
        instance, x, y, _ = stray[0]
        raise MapError(f"{net}: {len(stray)} pins lie outside the outline, first {instance} at ({x}, {y})")
    listed = {pin[0] for pin in pins}
    unknown = sorted(listed - names)
    if unknown:
        raise MapError(f"{net}: {len(unknown)} instances are not in the DEF, first {unknown[0]}")
    missing = sorted(names - listed)
    if missing:
        raise MapError(f"{net}: {len(missing)} instances of the DEF have no pin, first {missing[0]}")

    worst = max(drops)
    if abs(worst - log["worst"]) > 0.01 * abs(log["worst"]):
        raise MapError(f"{net}: worst drop {worst * 1e3:.3f} mV differs from the log's "
                       f"{log['worst'] * 1e3:.3f} mV by more than 1%")

    # The log rounds its percentage to two places
    if "percent" in log and abs(worst / supply * 100 - log["percent"]) > 0.006:
        raise MapError(f"{net}: worst drop is {worst / supply * 100:.3f}% of {supply} V, "
                       f"the log gives {log['percent']}%")

    units = [unit_of(pin[0], macros) for pin in pins]
    long_side = max(max(xs) - min(xs), max(ys) - min(ys))
    spacing = args.spacing or long_side / 10
    spots = hot_spots(pins, drops, units, args.spots, spacing, max(2.0, long_side / 100), args.level)
    worst_index = drops.index(worst)
    return {"net": net, "pins": pins, "drops": drops, "spots": spots, "spacing": spacing,
            "worst": worst, "worst_pin": pins[worst_index], "worst_unit": spots[0]["unit"],
            "log_worst": log["worst"]}


def write_report(path, args, supply, supply_source, limit, rails, status):
    lines = [f"Static IR drop of {args.level}", "",
             f"Supply  {supply:.3f} V ({supply_source})",
             f"Limit   {args.limit:.2f}% of supply, {limit * 1e3:.2f} mV",
             f"Layout  {args.def_file}",
             f"Results {args.ir}", "",
             f"{'Rail':<5} {'Pins':>8} {'Worst mV':>9} {'Worst %':>8} {'Log mV':>7}  "
             f"{'x um':>7} {'y um':>7}  {'Unit':<28} Instance"]
    for rail in rails:
        instance, x, y, _ = rail["worst_pin"]
        lines.append(f"{rail['net']:<5} {len(rail['pins']):>8} {rail['worst'] * 1e3:>9.3f} "
                     f"{rail['worst'] / supply * 100:>8.3f} {rail['log_worst'] * 1e3:>7.3f}  {x:>7.2f} {y:>7.2f}  "
                     f"{rail['worst_unit']:<28} {plain(instance)}")
    for rail in rails:
        lines += ["", f"Hot spots of {rail['net']}, at least {rail['spacing']:.1f} um apart", "",
                  f"{'Rank':>4} {'x um':>7} {'y um':>7} {'Drop mV':>8} {'Drop %':>7}  {'Unit':<28} Worst pin"]
        for rank, spot in enumerate(rail["spots"], 1):
            lines.append(f"{rank:>4} {spot['x']:>7.2f} {spot['y']:>7.2f} {spot['drop'] * 1e3:>8.3f} "
                         f"{spot['drop'] / supply * 100:>7.3f}  {spot['unit']:<28} {plain(spot['instance'])}")
    lines += ["", status]
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Static IR drop maps and hot spots of a level")
    parser.add_argument("--level", required=True, help="level name, as in the picture names")
    parser.add_argument("--ir", required=True, help="sign-off folder with NET.voltage.csv and NET.log")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro to draw")
    parser.add_argument("--limit", type=float, required=True, help="drop limit in percent of the supply")
    parser.add_argument("--supply", type=float, required=True, help="nominal supply in V, if the log states none")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--spots", type=int, default=5)
    parser.add_argument("--spacing", type=float, help="least distance between hot spots in um")
    parser.add_argument("--map-size", type=int, default=500, help="long side of the map in pixels")
    parser.add_argument("--bin", type=int, default=4, help="bin edge in pixels")
    parser.add_argument("--image-dir", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if os.path.exists(args.report):
        os.remove(args.report)

    try:
        power_log = read_log(os.path.join(args.ir, f"{args.power}.log"))
        ground_log = read_log(os.path.join(args.ir, f"{args.ground}.log"))
        stated = power_log.get("supply")
        if stated:
            supply, supply_source = stated, f"{args.power}.log"
        else:
            supply, supply_source = args.supply, "nominal"
        ground_volts = ground_log.get("supply", 0.0)
        limit = args.limit / 100 * supply

        sizes = read_lef_sizes(args.lef)
        outline, names, macros = read_def(args.def_file, sizes)
        rails = [analyse_rail(args, args.power, power_log, False, supply, supply, outline, names, macros),
                 analyse_rail(args, args.ground, ground_log, True, ground_volts, supply, outline, names, macros)]
    except MapError as error:
        print(f"ir_map: FAIL {args.level}: {error}", file=sys.stderr)
        return 1

    os.makedirs(args.image_dir, exist_ok=True)
    colours = palette()
    for rail in rails:
        title = f"{args.level} {rail['net']} static IR drop"
        canvas = draw_map(title, outline, macros, rail["pins"], rail["drops"], limit, supply,
                          rail["spots"], args.map_size, args.bin)
        path = os.path.join(args.image_dir, f"ir_{args.level}_{rail['net'].lower()}.png")
        with open(path, "wb") as handle:
            handle.write(canvas.png(colours))
        print(f"ir_map: {path}, {canvas.width} x {canvas.height}, {os.path.getsize(path)} bytes")

    summary = ", ".join(f"{rail['net']} {rail['worst'] * 1e3:.2f} mV ({rail['worst'] / supply * 100:.2f}%)"
                        for rail in rails)
    over = [rail for rail in rails if rail["worst"] > limit]
    if over:
        status = (f"ir_map: FAIL {args.level}: worst drop on {', '.join(rail['net'] for rail in over)} "
                  f"exceeds {args.limit:.2f}% ({limit * 1e3:.2f} mV): {summary}")
    else:
        status = f"ir_map: PASS {args.level}: {summary}, within {args.limit:.2f}% ({limit * 1e3:.2f} mV)"
    write_report(args.report, args, supply, supply_source, limit, rails, status)
    print(f"ir_map: report {args.report}")
    print(status, file=sys.stderr if over else sys.stdout)
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
