#!/usr/bin/env python3
# ============================================================================
# image_routed.py    Picture of the routed top's own metal
# ============================================================================
"""Draws how densely each of the top's routing layers is used, with the
tiles and SRAMs as outlines."""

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
    ("M7", 70, (23, 190, 207)),
]
MACROS = ("bin_tile", "fakeregfile_128x64", "fakeram7_128x64")
OUTLINE = (0, 0, 0)


def raster(layout, top, region, box, pixel, columns, rows):
    step = int(round(pixel / layout.dbu))
    origin = kdb.Point(int(round(box.left / layout.dbu)), int(round(box.bottom / layout.dbu)))
    cover = numpy.array(region.rasterize(origin, kdb.Vector(step, step), columns, rows), dtype=float)
    return cover / float(step * step)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--width", type=int, default=320)
    parser.add_argument("output")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    box = top.dbbox()
    pixel = box.width() / args.width
    columns = args.width
    rows = int(round(box.height() / pixel))

    # The tiles' and SRAMs' own metal is left out
    macro_cells = [layout.cell(name) for name in MACROS if layout.cell(name) is not None]
    if len(macro_cells) != len(MACROS):
        print(f"image_routed: {args.gds} lacks one of the cells {', '.join(MACROS)}")
        return 1

    image = numpy.full((rows, columns, 3), 255.0)
    for name, number, colour in METALS:
        index = layout.find_layer(number, 0)
        if index is None:
            print(f"image_routed: {args.gds} has no {name} ({number}/0)")
            return 1
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells([cell.cell_index() for cell in macro_cells])
        region = kdb.Region(shapes)
        region.merge()
        share = raster(layout, top, region, box, pixel, columns, rows)
        weight = numpy.clip(share / 0.5, 0.0, 1.0)[:, :, None] * 0.7
        image = image * (1.0 - weight) + numpy.array(colour, dtype=float) * weight

    # Macro outlines
    edges = kdb.Region()
    for instance in top.each_inst():
        if instance.cell.name in MACROS:
            outline = kdb.Region(instance.bbox())
            edges += outline - outline.sized(-int(round(pixel / layout.dbu)))
    share = raster(layout, top, edges, box, pixel, columns, rows)
    mask = (share > 0.2)[:, :, None]
    image = numpy.where(mask, numpy.array(OUTLINE, dtype=float), image)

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
