#!/usr/bin/env python3
# ============================================================================
# image.py    Picture of the placed tile by unit
# ============================================================================
"""Draws the placed cells of a DEF in the colours of their units."""

import argparse
import os
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from check_floorplan import read_def, read_lef  # noqa: E402

UNITS = [
    ("u_input", 0x1f77b4),
    ("u_setup", 0xff7f0e),
    ("u_stepper", 0x2ca02c),
    ("u_evaluators", 0xd62728),
    ("u_mask", 0x9467bd),
    ("u_encoder", 0x8c564b),
    ("u_packer", 0xe377c2),
]
OTHER = 0xbbbbbb
OUTLINE = 0x000000
SUPPLY = 0x7f7f7f
PINS = 0x17becf


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("output")
    args = parser.parse_args()

    macros = read_lef(args.lef)[0]
    design = read_def(args.def_file)
    dbu = 1000

    layout = kdb.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("bin_tile")
    layers = {}
    for index, (name, _) in enumerate(UNITS + [("other", OTHER), ("outline", OUTLINE),
                                               ("supply", SUPPLY), ("pins", PINS)]):
        layers[name] = layout.layer(index + 1, 0)

    def box(x1, y1, x2, y2):
        return kdb.Box(int(x1 * dbu), int(y1 * dbu), int(x2 * dbu), int(y2 * dbu))

    xs = [x for x, _ in design["outline"]]
    ys = [y for _, y in design["outline"]]
    top.shapes(layers["outline"]).insert(kdb.Path([kdb.Point(int(x * dbu), int(y * dbu)) for x, y in
                                                  design["outline"] + design["outline"][:1]], 200))

    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None or component["location"] is None or not master["class"].startswith("CORE"):
            continue
        if component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        unit = name.split(".", 1)[0] if "." in name else "other"
        layer = layers.get(unit, layers["other"])
        x, y = component["location"]
        width, height = master["size"]
        top.shapes(layer).insert(box(x, y, x + width, y + height))

    for name, pin in design["pins"].items():
        if pin["location"] is None:
            continue
        x, y = pin["location"]
        target = "supply" if pin["use"] in ("POWER", "GROUND") else "pins"
        for _, numbers in pin["shapes"]:
            if len(numbers) != 4:
                continue
            x1, y1, x2, y2 = x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3]
            if target == "pins":
                y2 = max(y2, y1 + 1.2)
            top.shapes(layers[target]).insert(box(x1, y1, x2, y2))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout_from_layout = None
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    colours = dict(UNITS + [("other", OTHER), ("outline", OUTLINE), ("supply", SUPPLY), ("pins", PINS)])
    for name, layer in layers.items():
        properties = klay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0 if name not in ("supply",) else 5
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(kdb.DBox(min(xs) - 2, min(ys) - 4, max(xs) + 2, max(ys) + 2))
    height = int(args.width * (max(ys) - min(ys) + 6) / (max(xs) - min(xs) + 4))
    view.save_image(args.output, args.width, height)
    return 0


if __name__ == "__main__":
    sys.exit(main())
