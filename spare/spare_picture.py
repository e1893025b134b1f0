#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_picture.py -- PNG of the spare groups over the placement
# ------------------------------------------------------------------------------

import argparse
import re
import struct
import sys
import zlib

import numpy as np

from spare_plan import read_def, read_lef_sizes

SCALE = 2.0
MARGIN = 4.0
BACKGROUND = (0x1c, 0x1e, 0x24)
CELL_COLOUR = (0x8a, 0x94, 0xa6)
MACRO_COLOUR = (0x3a, 0x4a, 0x6a)
EDGE_COLOUR = (0x9a, 0xb0, 0xd8)
REACH_COLOUR = (0xe8, 0xc0, 0x40)
SPARE_COLOUR = (0xff, 0x40, 0x30)
FILL = re.compile(r'^(DECAP|FILLER|TAPCELL)')
SPARE = re.compile(r'^spare_(\d+)_')


def write_png(path, image):
    rows = [b'\x00' + bytes(row) for row in image.astype(np.uint8).reshape(image.shape[0], -1)]
    header = struct.pack('>IIBBBBB', image.shape[1], image.shape[0], 8, 2, 0, 0, 0)

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', header) + chunk(b'IDAT', zlib.compress(b''.join(rows), 9))
                  + chunk(b'IEND', b''))


def blend(image, colour, cover):
    cover = np.clip(cover, 0.0, 1.0)[..., None]
    image[:] = image * (1.0 - cover) + np.array(colour, float) * cover


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--reach', type=float, required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    die, cells = read_def(args.def_path, read_lef_sizes(args.lef))
    width = int((die[2] + 2 * MARGIN) * SCALE)
    height = int((die[3] + 2 * MARGIN) * SCALE)

    def pixel(x, y):
        return int((x + MARGIN) * SCALE), int((die[3] + MARGIN - y) * SCALE)

    image = np.empty((height, width, 3))
    image[:] = BACKGROUND

    # Cell area in each pixel, drawn by its share
    area = np.zeros((height, width))
    groups = {}
    for name, master, x, y, cell_width, cell_height in cells:
        if master.startswith('fakeram'):
            continue
        match = SPARE.match(name)
        if match:
            groups.setdefault(int(match.group(1)), []).append((x + cell_width / 2, y + cell_height / 2))
            continue
        if FILL.match(master):
            continue
        column, row = pixel(x + cell_width / 2, y + cell_height / 2)
        area[row, column] += cell_width * cell_height
    blend(image, CELL_COLOUR, 0.8 * area * SCALE ** 2)

    # Macros with their outlines
    for name, master, x, y, cell_width, cell_height in cells:
        if not master.startswith('fakeram'):
            continue
        left, top = pixel(x, y + cell_height)
        right, bottom = pixel(x + cell_width, y)
        image[top:bottom, left:right] = MACRO_COLOUR
        image[top:bottom, [left, right - 1]] = EDGE_COLOUR
        image[[top, bottom - 1], left:right] = EDGE_COLOUR

    # Reach of each group as a faint disc, then the groups' cells
    rows, columns = np.mgrid[:height, :width]
    reach = np.zeros((height, width))
    centers = []
    for group, points in sorted(groups.items()):
        center = np.mean(points, axis=0)
        centers.append(center)
        column, row = pixel(*center)
        inside = (columns - column) ** 2 + (rows - row) ** 2 <= (args.reach * SCALE) ** 2
        reach = np.maximum(reach, inside * 0.10)
        ring = np.abs(np.hypot(columns - column, rows - row) - args.reach * SCALE) < 0.6
        reach = np.maximum(reach, ring * 0.35)
    blend(image, REACH_COLOUR, reach)
    for points in groups.values():
        for x, y in points:
            column, row = pixel(x, y)
            image[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = SPARE_COLOUR

    write_png(args.out, image)
    print(f'picture: {len(groups)} groups, {sum(len(points) for points in groups.values())} spare cells, '
          f'{width} x {height} px, written to {args.out}')
    if not groups:
        sys.exit('spare_picture: the DEF holds no spare cells')


if __name__ == '__main__':
    main()
