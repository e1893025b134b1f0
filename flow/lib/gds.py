# ------------------------------------------------------------------------------
# gds.py -- final DEF streamed to GDS with the kit's cell layouts
# ------------------------------------------------------------------------------
# Run by KLayout in batch mode, with these variables given by -rd:
#   def, out, top     final DEF, GDS to write, top cell
#   tech              the kit's .lyt, for its LEF/DEF layer map
#   lefs, gds         technology, cell and macro LEFs, and cell GDS files
#   allow_empty       pattern of the cells that may stay without a layout

import os
import re
import sys

import pya

# Layers of the removed upper stack, as the layer map numbers them
REMOVED_LAYERS = {"M8": 80, "V7": 75, "V8": 85, "M9": 90}


def load_options(tech_path, lef_paths):
    technology = pya.Technology()
    technology.load(tech_path)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The .lyt names its LEFs relative to the DEF's folder. Absolute paths
    # keep the vias wherever the DEF lies.
    config.lef_files = [os.path.abspath(path) for path in lef_paths]
    config.read_lef_with_def = False
    return options


def stream(def_path, out_path, top_name, tech_path, lef_paths, gds_paths, allow_empty):
    errors = 0
    layout = pya.Layout()
    layout.read(def_path, load_options(tech_path, lef_paths))
    top = layout.cell(top_name)
    if top is None:
        print(f"gds: no cell {top_name} in {def_path}")
        return 1

    # Cell views from the LEFs give way to the kit's layouts. Via cells stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds_paths:
        layout.read(path)

    # Only the design's own tree is written
    result = pya.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(top_name)
    result_top.copy_tree(top)

    empty_allowed = re.compile(allow_empty) if allow_empty else None
    for cell in result.each_cell():
        if not cell.is_empty():
            continue
        if empty_allowed and empty_allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays empty")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1

    for cell in result.each_cell():
        if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
            print(f"gds: error: orphan cell {cell.name}")
            errors += 1

    # Nothing may lie above M7
    for layer_index in result.layer_indexes():
        info = result.get_info(layer_index)
        for name, number in REMOVED_LAYERS.items():
            if info.layer == number and not result_top.begin_shapes_rec(layer_index).at_end():
                print(f"gds: error: shapes on {name} ({info})")
                errors += 1

    result.write(out_path)
    print(f"gds: wrote {out_path}, {sum(1 for _ in result.each_cell())} cells")
    return errors


sys.exit(stream(def_path=globals()["def"], out_path=out, top_name=top, tech_path=tech,
                lef_paths=lefs.split(), gds_paths=gds.split(), allow_empty=allow_empty))
