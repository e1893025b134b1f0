#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_plan.py -- centers of the spare cell groups from the placed logic
# ------------------------------------------------------------------------------

import argparse
import re
import sys

import numpy as np

FILL_PATTERN = re.compile(r'^(DECAP|FILLER)')
TAP_PATTERN = re.compile(r'^TAPCELL')
TIE_PATTERN = re.compile(r'^TIE(HI|LO)')
PLACED = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == 'MACRO':
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == 'SIZE':
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    units = None
    die = None
    cells = []
    with open(path) as def_file:
        section = None
        pending = ''
        for line in def_file:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [int(value) for value in re.findall(r'-?\d+', line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith('COMPONENTS'):
                section = 'components'
            elif line.startswith('END COMPONENTS'):
                section = None
            elif section == 'components':
                pending += ' ' + line.strip()
                if not pending.rstrip().endswith(';'):
                    continue
                statement, pending = pending.strip(), ''
                match = PLACED.match(statement)
                if not match:
                    sys.exit(f'spare_plan: unplaced or unread component: {statement[:120]}')
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    sys.exit(f'spare_plan: no LEF size for {master}')
                cells.append((name, master, int(x) / units, int(y) / units) + sizes[master])
    if units is None or die is None or not cells:
        sys.exit('spare_plan: the DEF has no units, die area or components')
    return [value / units for value in die], cells


# ------------------------------------------------------------------------------
# Images on a 1 um grid
# ------------------------------------------------------------------------------

def disk(radius):
    reach = int(np.floor(radius))
    offsets = np.arange(-reach, reach + 1)
    return (offsets[None, :] ** 2 + offsets[:, None] ** 2) <= radius ** 2


def convolve(image, kernel):
    height = image.shape[0] + kernel.shape[0]
    width = image.shape[1] + kernel.shape[1]
    product = np.fft.rfft2(image, (height, width)) * np.fft.rfft2(kernel, (height, width))
    full = np.fft.irfft2(product, (height, width))
    top = kernel.shape[0] // 2
    left = kernel.shape[1] // 2
    return np.rint(full[top:top + image.shape[0], left:left + image.shape[1]])


def greedy_cover(weights, allowed, radius, limit, spacing):
    kernel = disk(radius).astype(float)
    left = weights.copy()
    allowed = allowed.copy()
    centers = []
    while left.sum() > 0:
        if len(centers) >= limit:
            return None
        covered = convolve(left, kernel)
        covered[~allowed] = -1
        index = int(np.argmax(covered))
        if covered.flat[index] <= 0:
            sys.exit('spare_plan: logic cells that no allowed group center reaches')
        y, x = divmod(index, weights.shape[1])
        centers.append((x, y))
        left[stamp(weights.shape, x, y, radius)] = 0
        allowed[stamp(weights.shape, x, y, spacing)] = False
    return centers


def stamp(shape, x, y, radius):
    rows, columns = np.ogrid[:shape[0], :shape[1]]
    return (columns - x) ** 2 + (rows - y) ** 2 <= radius ** 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--groups', type=int, required=True)
    parser.add_argument('--reach', type=float, required=True)
    parser.add_argument('--group-radius', type=float, required=True)
    parser.add_argument('--group-area', type=float, required=True)
    parser.add_argument('--macro-margin', type=float, required=True)
    parser.add_argument('--mouth-below', type=float, required=True)
    parser.add_argument('--mouth-above', type=float, required=True)
    parser.add_argument('--channel-width', type=float, required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    die, cells = read_def(args.def_path, sizes)
    width = int(np.ceil(die[2]))
    height = int(np.ceil(die[3]))

    logic = []
    macros = []
    fill = np.zeros((height, width))
    for name, master, x, y, cell_width, cell_height in cells:
        if master.startswith('fakeram'):
            macros.append((x, y, cell_width, cell_height))
        elif FILL_PATTERN.match(master):
            fill[int(y + cell_height / 2), int(x + cell_width / 2)] += cell_width * cell_height
        elif not TAP_PATTERN.match(master) and not TIE_PATTERN.match(master):
            logic.append((x + cell_width / 2, y + cell_height / 2))
    logic = np.array(logic)

    # Logic cells counted in the pixel of their center
    weights = np.zeros((height, width))
    np.add.at(weights, (logic[:, 1].astype(int), logic[:, 0].astype(int)), 1)

    # ------------------------------------------------------------------------------
    # Where a group may stand
    # ------------------------------------------------------------------------------
    # Inside the core rows by the group radius, clear of every macro's halo,
    # out of the pin channels' mouths, and with fill for three groups within
    # the group radius.

    rows, columns = np.mgrid[:height, :width]
    x_center = columns + 0.5
    y_center = rows + 0.5
    margin = args.group_radius
    core_cells = [cell for cell in cells if not cell[1].startswith('fakeram')]
    core_left = min(cell[2] for cell in core_cells)
    core_bottom = min(cell[3] for cell in core_cells)
    core_right = max(cell[2] + cell[4] for cell in core_cells)
    core_top = max(cell[3] + cell[5] for cell in core_cells)
    allowed = ((x_center > core_left + margin) & (x_center < core_right - margin)
               & (y_center > core_bottom + margin) & (y_center < core_top - margin))
    margin = args.macro_margin
    for x, y, macro_width, macro_height in macros:
        allowed &= ~((x_center > x - margin) & (x_center < x + macro_width + margin)
                     & (y_center > y - margin) & (y_center < y + macro_height + margin))

    # Pin channels are the gaps between neighbouring macros of one row that
    # are narrower than a macro and wider than two halos.
    channels = []
    by_row = {}
    for macro in macros:
        by_row.setdefault(macro[1], []).append(macro)
    for row_y, row in sorted(by_row.items()):
        row.sort()
        for west, east in zip(row, row[1:]):
            gap_left = west[0] + west[2]
            gap_right = east[0]
            if 2 * margin < gap_right - gap_left <= args.channel_width:
                channels.append((gap_left, gap_right, row_y))
    for gap_left, gap_right, row_y in channels:
        allowed &= ~((x_center > gap_left - margin) & (x_center < gap_right + margin)
                     & (y_center > row_y - args.mouth_below) & (y_center < row_y + args.mouth_above))

    room = convolve(fill, disk(args.group_radius).astype(float))
    allowed &= room >= 3 * args.group_area

    # ------------------------------------------------------------------------------
    # Cover
    # ------------------------------------------------------------------------------
    # The smallest reach, in 0.5 um steps up to the limit, at which a greedy
    # cover needs no more groups than planned. Pixel centers stand up to
    # 0.71 um from the cells counted in them, so the cover reaches that much
    # less.

    best = None
    radius = args.reach
    while radius > 5:
        centers = greedy_cover(weights, allowed, radius - 0.71, args.groups, 2 * args.group_radius)
        if centers is None:
            break
        best = (radius, centers)
        radius -= 0.5
    if best is None:
        sys.exit(f'spare_plan: {args.groups} groups do not reach every logic cell within {args.reach} um')
    radius, centers = best
    cover_count = len(centers)

    # Groups left over go to the densest logic: each to the place that has the
    # most logic cells within half the reach which no group has within it yet.
    half = disk(radius / 2).astype(float)
    left = weights.copy()
    for x, y in centers:
        left[stamp(weights.shape, x, y, radius / 2)] = 0
        allowed[stamp(weights.shape, x, y, 2 * args.group_radius)] = False
    while len(centers) < args.groups:
        covered = convolve(left, half)
        covered[~allowed] = -1
        index = int(np.argmax(covered))
        y, x = divmod(index, width)
        centers.append((x, y))
        left[stamp(weights.shape, x, y, radius / 2)] = 0
        allowed[stamp(weights.shape, x, y, 2 * args.group_radius)] = False

    # Reach of the plan on the cells themselves
    points = np.array([(x + 0.5, y + 0.5) for x, y in centers])
    nearest = np.full(len(logic), np.inf)
    for point in points:
        nearest = np.minimum(nearest, np.hypot(logic[:, 0] - point[0], logic[:, 1] - point[1]))

    order = sorted(range(len(points)), key=lambda index: (points[index][0], points[index][1]))
    with open(args.out, 'w') as out:
        out.write('# Spare group centers in um, written by spare/spare_plan.py\n')
        for group, index in enumerate(order):
            out.write(f'{group} {points[index][0]:.1f} {points[index][1]:.1f}\n')

    print(f'FIGURE logic_cells {len(logic)}')
    print(f'FIGURE pin_channels {len(channels)}')
    print(f'FIGURE plan_reach_um {radius:.1f}')
    print(f'FIGURE cover_groups {cover_count}')
    print(f'FIGURE density_groups {len(centers) - cover_count}')
    print(f'FIGURE plan_reach_max_um {nearest.max():.2f}')


if __name__ == '__main__':
    main()
