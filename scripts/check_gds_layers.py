#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_gds_layers.py -- no shapes on the removed metal and cut layers
# ------------------------------------------------------------------------------

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    print("FAIL the klayout module is missing from this Python")
    sys.exit(1)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def layer_numbers(properties_file, names):
    """GDS layer and datatype pairs of each named layer, from a KLayout .lyp"""
    try:
        root = ElementTree.parse(properties_file).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {properties_file}: {error}")
    found = {name: [] for name in names}
    for entry in root.iter("properties"):
        label = (entry.findtext("name") or "").split()
        source = entry.findtext("source") or ""
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source.strip())
        if len(label) < 4 or not match:
            continue
        if label[3] in found:
            found[label[3]].append((int(match.group(1)), int(match.group(2))))
    for name, pairs in found.items():
        if not pairs:
            fail(f"{properties_file} has no layer {name}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--layer-properties", required=True)
    parser.add_argument("--absent", nargs="+", required=True)
    arguments = parser.parse_args()

    absent = layer_numbers(arguments.layer_properties, arguments.absent)
    gds_numbers = {}
    for name, pairs in absent.items():
        for number in {layer for layer, _ in pairs}:
            gds_numbers[number] = name
    listed = ", ".join(f"{name} {sorted({layer for layer, _ in pairs})}" for name, pairs in absent.items())
    print(f"removed layers (GDS numbers, every datatype): {listed}")

    # KLayout reads any layout format, so the GDSII header is checked first
    try:
        with open(arguments.gds, "rb") as stream:
            header = stream.read(4)
    except OSError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    if header != b"\x00\x06\x00\x02":
        fail(f"{arguments.gds} is not a GDSII stream")

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except Exception as error:
        fail(f"cannot read {arguments.gds}: {error}")

    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{arguments.gds} has {len(tops)} top cells")
    top = tops[0]

    # Shapes of each cell under the top, counted once per cell
    cells = [top] + [layout.cell(index) for index in top.called_cells()]
    total = 0
    offending = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = sum(cell.shapes(index).size() for cell in cells)
        total += count
        if count and info.layer in gds_numbers:
            offending[f"{gds_numbers[info.layer]} {info.layer}/{info.datatype}"] = count

    box = top.dbbox()
    print(f"top cell {top.name}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")
    print(f"FIGURE gds_shapes {total}")
    print(f"FIGURE gds_removed_layer_shapes {sum(offending.values())}")
    if total == 0 or box.empty():
        fail(f"{arguments.gds} holds no shapes")
    if offending:
        for layer, count in sorted(offending.items()):
            print(f"  {layer}: {count} shapes")
        fail(f"{arguments.gds} has shapes on {', '.join(sorted(offending))}")
    print(f"PASS no shape on {', '.join(arguments.absent)} among {total} shapes")


if __name__ == "__main__":
    main()
