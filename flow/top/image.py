#!/usr/bin/env python3
# ============================================================================
# image.py    Picture of the placed top by unit
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from check_floorplan import read_def  # noqa: E402

# The first prefix that matches a cell's name gives its colour
UNITS = [
    ("u_input.", 0x1f77b4),
    ("u_distributor.", 0xff7f0e),
    ("u_return.", 0x2ca02c),
    ("u_wbuf", 0x9467bd),
    ("u_drainer.u_slice.", 0xe377c2),
    ("u_drainer.", 0xd62728),
    ("u_resets.", 0x8c564b),
]
OTHER = 0xbbbbbb
TILE = 0xdde8f4
SRAM = 0x7f7f7f
OUTLINE = 0x000000
PINS = 0x17becf


def read_sizes(paths):
    """Class and size of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[:1] == ["CLASS"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"]:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and re.match(rf"END {re.escape(name)}\b", line.strip()):
                    name = None
    return masters


def main():
    parser = argparse.ArgumentParser(description="Draws the placed top's cells by unit, its macros and pins")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=420)
    parser.add_argument("output")
    args = parser.parse_args()

    macros = read_sizes(args.lef)
    design = read_def(args.def_file)
    dbu = 1000

    layout = kdb.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("bin_top")
    names = [prefix for prefix, _ in UNITS] + ["other", "tile", "sram", "outline", "pins"]
    colours = dict(UNITS + [("other", OTHER), ("tile", TILE), ("sram", SRAM),
                            ("outline", OUTLINE), ("pins", PINS)])
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(names)}

    def box(x1, y1, x2, y2):
        return kdb.Box(int(x1 * dbu), int(y1 * dbu), int(x2 * dbu), int(y2 * dbu))

    # Macros first, so that cells and pins draw over them
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None or component["location"] is None:
            continue
        x, y = component["location"]
        width, height = master["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master["class"].startswith("BLOCK"):
            kind = "tile" if component["master"] == "bin_tile" else "sram"
            top.shapes(layers[kind]).insert(box(x, y, x + width, y + height))
            continue
        if component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        unit = next((prefix for prefix, _ in UNITS if name.startswith(prefix)), "other")
        top.shapes(layers[unit]).insert(box(x, y, x + width, y + height))

    outline = design["outline"]
    points = [kdb.Point(int(x * dbu), int(y * dbu)) for x, y in outline + outline[:1]]
    top.shapes(layers["outline"]).insert(kdb.Path(points, 400))

    # Signal pins are drawn 2.5 um long, or they would not show
    for pin in design["pins"].values():
        if pin["location"] is None or pin["use"] in ("POWER", "GROUND"):
            continue
        x, y = pin["location"]
        for _, numbers in pin["shapes"]:
            if len(numbers) == 4:
                x1, y1, x2, y2 = x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3]
                middle = (y1 + y2) / 2
                top.shapes(layers["pins"]).insert(box(x1 - 0.2, middle - 1.25, x2 + 0.2, middle + 1.25))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for name in names:
        properties = klay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
        properties.fill_color = colours[name]
        properties.frame_color = OUTLINE if name in ("tile", "sram") else colours[name]
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    view.zoom_box(kdb.DBox(min(xs) - 3, min(ys) - 3, max(xs) + 3, max(ys) + 3))
    height = int(args.width * (max(ys) - min(ys) + 6) / (max(xs) - min(xs) + 6))
    view.save_image(args.output, args.width, height)
    return 0


if __name__ == "__main__":
    sys.exit(main())
