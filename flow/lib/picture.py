# ------------------------------------------------------------------------------
# picture.py -- PNG of the routed block from its GDS
# ------------------------------------------------------------------------------
# Run by KLayout in batch mode, with these variables given by -rd:
#   gds, out, width   GDS to draw, PNG to write, width in pixels
#   lefs              macro LEFs, for the outlines of the empty macro cells
#
# Each layer's share of every pixel is laid over the picture with its own
# colour and opacity, so that dense routing stays readable and the supply
# straps stay in the background.

import re
import struct
import zlib

import numpy
import pya

# Signal layers with colour and opacity at full cover, from the bottom up
ROUTING = [
    ((20, 0), (0x5a, 0x7d, 0xb5), 0.55),
    ((30, 0), (0x6a, 0xb0, 0x6a), 0.55),
    ((40, 0), (0xe0, 0xb4, 0x30), 0.65),
    ((50, 0), (0xe0, 0x6a, 0x40), 0.65),
    ((60, 0), (0x50, 0xc0, 0xe8), 0.55),
    ((70, 0), (0xc8, 0x78, 0xe0), 0.65),
]
SUPPLY_LAYER = (70, 0)
SUPPLY_COLOUR = (0xb0, 0xb0, 0xb8)
SUPPLY_OPACITY = 0.18

# Straps are at least this wide and the M2 rails at least this long. Both
# are taken off the signal layers, and only the M7 straps are drawn, faintly.
# The via cells are left out too, because the via arrays on the straps would
# draw the grid again.
STRAP_WIDTH = 0.1
RAIL_LAYER = (20, 0)
RAIL_LENGTH = 50.0

# Background, cell rows and macros
BACKGROUND = (0x0c, 0x0e, 0x14)
CELL_LAYER = (100, 0)
CELL_COLOUR = (0x24, 0x29, 0x34)
MACRO_COLOUR = (0x26, 0x2c, 0x40)
MACRO_OPACITY = 0.8
EDGE_COLOUR = (0xf0, 0xf0, 0xf0)
EDGE_WIDTH = 0.6
MARGIN = 3.0

# A minimum wire covers a few percent of a pixel. The cover is raised as
# 1 - exp(-gain * cover), so that a pixel with a handful of wires is seen
# and a full one saturates.
WIRE_GAIN = 5.0

# Colour levels are rounded to this step, which keeps the PNG under 500 KB
# with no visible change.
LEVEL_STEP = 4


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as lef:
            text = lef.read()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


# The macros have no layout in the GDS, so their outlines come from the
# instances' placement and the LEF sizes.
def macro_region(layout, top, sizes):
    region = pya.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name in sizes:
            width, height = sizes[name]
            box = pya.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
            region.insert(box.to_itype(layout.dbu))
    return region


class Raster:
    def __init__(self, layout, box, width):
        self.pitch = int(round(box.width() / width))
        self.origin = pya.Point(box.left, box.bottom)
        self.columns = width
        self.rows = int(round(box.height() / self.pitch))

    # Covered share of each pixel, top row first. Overlaps are counted twice
    # and clipped, which is cheaper than merging the routing layers.
    def cover(self, region):
        step = pya.Vector(self.pitch, self.pitch)
        areas = numpy.array(region.rasterize(self.origin, step, step, self.columns, self.rows))
        return numpy.clip(areas[::-1] / float(self.pitch * self.pitch), 0.0, 1.0)


def blend(image, colour, opacity):
    alpha = opacity[..., None]
    image *= 1.0 - alpha
    image += alpha * numpy.array(colour, dtype=float)


def write_png(path, image):
    height, width, _ = image.shape
    pixels = numpy.clip(image + 0.5, 0, 255).astype(numpy.uint8)

    # Each row is stored as its difference to the row above (filter type 2),
    # which roughly halves the file against unfiltered rows.
    above = numpy.zeros_like(pixels)
    above[1:] = pixels[:-1]
    lines = (pixels.astype(numpy.int16) - above).astype(numpy.uint8).reshape(height, -1)
    rows = b"".join(b"\x02" + line.tobytes() for line in lines)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", header))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def draw(gds_path, out_path, width, lef_paths):
    layout = pya.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    margin = int(MARGIN / layout.dbu)
    raster = Raster(layout, top.bbox().enlarged(margin, margin), width)

    def shapes(source, depth=None):
        iterator = top.begin_shapes_rec(layout.layer(*source))
        if depth is not None:
            iterator.max_depth = depth
        return pya.Region(iterator)

    def signal(source):
        wires = shapes(source, 0).with_bbox_min(0, int(STRAP_WIDTH / layout.dbu), False)
        if source == RAIL_LAYER:
            wires = wires.with_bbox_max(0, int(RAIL_LENGTH / layout.dbu), False)
        return wires

    image = numpy.empty((raster.rows, raster.columns, 3))
    image[:] = BACKGROUND
    blend(image, CELL_COLOUR, raster.cover(shapes(CELL_LAYER)))
    straps = shapes(SUPPLY_LAYER, 0).with_bbox_min(int(STRAP_WIDTH / layout.dbu), None, False)
    blend(image, SUPPLY_COLOUR, SUPPLY_OPACITY * raster.cover(straps))
    for source, colour, opacity in ROUTING:
        cover = 1.0 - numpy.exp(-WIRE_GAIN * raster.cover(signal(source)))
        blend(image, colour, opacity * cover)

    macros = macro_region(layout, top, macro_sizes(lef_paths))
    edge = int(EDGE_WIDTH / layout.dbu)
    blend(image, MACRO_COLOUR, MACRO_OPACITY * raster.cover(macros.dup()))
    blend(image, EDGE_COLOUR, raster.cover(macros - macros.sized(-edge)))

    write_png(out_path, numpy.round(image / LEVEL_STEP) * LEVEL_STEP)
    print(f"picture: wrote {out_path}, {raster.columns} x {raster.rows} px")


draw(gds, out, int(width), lefs.split())
