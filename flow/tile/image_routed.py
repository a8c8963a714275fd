#!/usr/bin/env python3
# ============================================================================
# image_routed.py    Picture of the routed tile's metal
# ============================================================================
"""Draws how densely each routing layer of the tile's GDS is used."""

import argparse
import sys

import klayout.db as kdb
import klayout.lay as klay
import numpy

# ASAP7 GDS layer numbers, lowest metal first, so that upper layers lie on top
METALS = [
    ("M2", 20, (77, 121, 199)),
    ("M3", 30, (44, 160, 44)),
    ("M4", 40, (214, 39, 40)),
    ("M5", 50, (229, 174, 56)),
    ("M6", 60, (127, 63, 191)),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("output")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    box = top.dbbox()
    pixel = box.width() / args.width
    columns = args.width
    rows = int(round(box.height() / pixel))

    image = numpy.full((rows, columns, 3), 255.0)
    for name, number, colour in METALS:
        index = layout.find_layer(number, 0)
        if index is None:
            print(f"image_routed: {args.gds} has no {name} ({number}/0)")
            return 1
        region = kdb.Region(top.begin_shapes_rec(index))
        region.merge()
        step = int(round(pixel / layout.dbu))
        cover = numpy.array(region.rasterize(kdb.Point(int(round(box.left / layout.dbu)), int(round(box.bottom / layout.dbu))),
                                             kdb.Vector(step, step), columns, rows), dtype=float)
        share = cover / float(step * step)
        weight = numpy.clip(share / 0.5, 0.0, 1.0)[:, :, None] * 0.7
        image = image * (1.0 - weight) + numpy.array(colour, dtype=float) * weight

    # Coarse colour steps keep the PNG small
    pixels = (numpy.round(image / 16.0) * 16.0).clip(0, 255).astype(numpy.int64)
    packed = (0xff000000 | (pixels[:, :, 0] << 16) | (pixels[:, :, 1] << 8) | pixels[:, :, 2]).tolist()
    buffer = klay.PixelBuffer(columns, rows)
    for row in range(rows):
        line = packed[rows - 1 - row]
        for column in range(columns):
            buffer.set_pixel(column, row, line[column])
    buffer.write_png(args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
