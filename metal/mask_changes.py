#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# mask_changes.py -- mask change list between two GDS layouts
# ------------------------------------------------------------------------------

import argparse
import collections
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

PURPOSES = {"drawing": "", "pin": "pin", "label": "label", "net": "net", "blockage": "blockage"}
NAME_PROPERTY = 1
LISTED_IN_SUMMARY = 10


class Failure(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        raise Failure(f"bad arguments: {message}")


# ------------------------------------------------------------------------------
# Layer names
# ------------------------------------------------------------------------------

def layer_names(map_file):
    """Kit name of each GDS layer and datatype, from a KLayout .lyp"""
    try:
        root = ElementTree.parse(map_file).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the layer map {map_file}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
        label = re.fullmatch(r"\s*\d+\s*/\s*\d+\s+(.+?)\s*", entry.findtext("name") or "")
        if not source or not label:
            continue
        words = label.group(1).split()
        purpose = words[-1].lower() if len(words) > 1 and words[-1].lower() in PURPOSES else None
        base = "_".join(words[:-1] if purpose is not None else words)
        suffix = PURPOSES.get(purpose, "")
        names[(int(source.group(1)), int(source.group(2)))] = f"{base}.{suffix}" if suffix else base
    if not names:
        raise Failure(f"the layer map {map_file} names no layer")
    return names


def layer_label(pair, names):
    return names.get(pair, f"{pair[0]}/{pair[1]}")


def is_allowed(pair, names, allowed):
    label = layer_label(pair, names)
    return label in allowed or label.split(".")[0] in allowed or f"{pair[0]}/{pair[1]}" in allowed


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def read_layout(db, path):
    # KLayout reads any layout format, so the GDSII header is checked first
    try:
        with open(path, "rb") as stream:
            header = stream.read(4)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if header != b"\x00\x06\x00\x02":
        raise Failure(f"{path} is not a GDSII stream")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise Failure(f"cannot read {path}: {error}")
    return layout


def find_top(layout, name, path):
    if name:
        if not layout.has_cell(name):
            raise Failure(f"{path} has no cell {name}")
        return layout.cell(name)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells, so --top must name one")
    return tops[0]


# ------------------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------------------

def instance_key(array, cell_names):
    trans = array.cplx_trans if array.is_complex() else array.trans
    key = (cell_names[array.cell_index], trans.to_s())
    if array.is_regular_array():
        key += (array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb)
    return key


def key_of(instance, cell_names):
    array = instance.cell_inst
    if array.is_complex() or array.is_regular_array():
        return instance_key(array, cell_names)
    trans = array.trans
    return (cell_names[array.cell_index], trans.rot, trans.is_mirror(), trans.disp.x, trans.disp.y)


def instance_keys(cell, cell_names):
    return collections.Counter(key_of(instance, cell_names) for instance in cell.each_inst())


def describe(instance, layout):
    name = instance.property(NAME_PROPERTY)
    trans = instance.dcplx_trans
    place = f"({trans.disp.x:.3f}, {trans.disp.y:.3f})"
    rotation = f"{'m' if trans.is_mirror() else 'r'}{trans.angle:g}"
    array = f" array {instance.na}x{instance.nb}" if instance.is_regular_array() else ""
    return str(name) if name is not None else "-", layout.cell(instance.cell_index).name, f"{place} {rotation}{array}"


def instance_changes(before, before_top, after, after_top, before_keys, after_keys):
    """Removed and added instances, with a named instance in both listed as moved"""
    removed_keys = before_keys - after_keys
    added_keys = after_keys - before_keys
    before_names = [before.cell(index).name for index in range(before.cells())]
    after_names = [after.cell(index).name for index in range(after.cells())]

    def collect(top, names, layout, wanted):
        found = []
        wanted = collections.Counter(wanted)
        for instance in top.each_inst():
            key = key_of(instance, names)
            if wanted[key] > 0:
                wanted[key] -= 1
                found.append(describe(instance, layout))
        return found

    removed = collect(before_top, before_names, before, removed_keys)
    added = collect(after_top, after_names, after, added_keys)
    added_by_name = {entry[0]: entry for entry in added if entry[0] != "-"}
    changes = []
    for entry in removed:
        partner = added_by_name.pop(entry[0], None) if entry[0] != "-" else None
        if partner is None:
            changes.append(("removed", entry[0], entry[1], entry[2]))
        else:
            cell = entry[1] if entry[1] == partner[1] else f"{entry[1]} -> {partner[1]}"
            changes.append(("moved", entry[0], cell, f"{entry[2]} -> {partner[2]}"))
    moved_names = {change[1] for change in changes if change[0] == "moved"}
    for entry in added:
        if entry[0] == "-" or entry[0] not in moved_names:
            changes.append(("added", entry[0], entry[1], entry[2]))
    return changes


# ------------------------------------------------------------------------------
# Combined layout
# ------------------------------------------------------------------------------
# Regions from two layouts, or from two top cells of one layout, land in
# separate hierarchies of the shape store, and a boolean between them takes
# minutes a layer on the block. So the second layout goes into the first one,
# on layers of its own and under the same top cell. A cell present in both
# with the same instances is shared and carries both sides' shapes. Every
# other instance points to a copy that holds only its own side's layers,
# since a shared cell reached from one side only would lend that side the
# other side's shapes.

def combine(db, before, before_top, after, after_top, pairs):
    before_layers = {}
    after_layers = {}
    for pair in pairs:
        index = before.find_layer(pair[0], pair[1])
        before_layers[pair] = index if index is not None else before.layer(pair[0], pair[1])
        after_layers[pair] = before.insert_layer(db.LayerInfo())
    after_sources = {pair: after.find_layer(pair[0], pair[1]) for pair in pairs}

    before_names = [before.cell(index).name for index in range(before.cells())]
    after_names = [after.cell(index).name for index in range(after.cells())]
    tops = {before_top.name, after_top.name}

    # Shared cells, children first
    shared = set()
    for index in after.each_cell_bottom_up():
        cell = after.cell(index)
        if cell.name in tops or not before.has_cell(cell.name):
            continue
        children = {after_names[child] for child in cell.each_child_cell()}
        if not children <= shared:
            continue
        if instance_keys(cell, after_names) == instance_keys(before.cell(cell.name), before_names):
            shared.add(cell.name)

    for name in shared:
        source = after.cell(name)
        target = before.cell(name)
        for pair, index in after_sources.items():
            if index is not None and not source.shapes(index).is_empty():
                target.shapes(after_layers[pair]).insert(source.shapes(index))

    copies = {}

    def side_copy(side, name):
        if (side, name) in copies:
            return copies[(side, name)]
        layout, layers = (before, before_layers) if side == "before" else (after, after_sources)
        source = layout.cell(name)
        target = before.create_cell(f"{name}${side}")
        copies[(side, name)] = target.cell_index()
        for pair, index in layers.items():
            if index is not None and not source.shapes(index).is_empty():
                target_layer = before_layers[pair] if side == "before" else after_layers[pair]
                target.shapes(target_layer).insert(source.shapes(index))
        for instance in list(source.each_inst()):
            array = instance.cell_inst.dup()
            array.cell_index = side_copy(side, layout.cell(array.cell_index).name)
            target.insert(array)
        return target.cell_index()

    before_list = [key_of(instance, before_names) for instance in before_top.each_inst()]
    after_list = [key_of(instance, after_names) for instance in after_top.each_inst()]
    before_keys = collections.Counter(before_list)
    after_keys = collections.Counter(after_list)
    common = before_keys & after_keys

    kept = collections.Counter(common)
    redirected = []
    for instance, key in zip(before_top.each_inst(), before_list):
        if kept[key] > 0 and key[0] in shared:
            kept[key] -= 1
        else:
            redirected.append(instance)
    for instance in redirected:
        array = instance.cell_inst.dup()
        array.cell_index = side_copy("before", before_names[array.cell_index])
        before_top.replace(instance, array)

    kept = collections.Counter(common)
    added = []
    for instance, key in zip(after_top.each_inst(), after_list):
        if kept[key] > 0 and key[0] in shared:
            kept[key] -= 1
        else:
            added.append(instance.cell_inst.dup())
    for array in added:
        array.cell_index = side_copy("after", after_names[array.cell_index])
        before_top.insert(array)

    for pair, index in after_sources.items():
        if index is not None and not after_top.shapes(index).is_empty():
            before_top.shapes(after_layers[pair]).insert(after_top.shapes(index))

    return before_layers, after_layers, before_keys, after_keys


# ------------------------------------------------------------------------------
# Layer comparison
# ------------------------------------------------------------------------------

def flat_merged(region):
    region = region.dup()
    region.flatten()
    region.merge()
    return region


def compare_layers(db, layout, top, before_layers, after_layers, threads):
    store = db.DeepShapeStore()
    store.threads = threads
    area_unit = layout.dbu * layout.dbu
    rows = []
    for pair in sorted(before_layers):
        before_region = db.Region(top.begin_shapes_rec(before_layers[pair]), store)
        after_region = db.Region(top.begin_shapes_rec(after_layers[pair]), store)
        removed = before_region - after_region
        added = after_region - before_region
        if removed.is_empty() and added.is_empty():
            rows.append((pair, 0, 0, 0.0, 0.0, before_region.count() + after_region.count()))
            continue
        removed = flat_merged(removed)
        added = flat_merged(added)
        rows.append((pair, removed.count(), added.count(), removed.area() * area_unit,
                     added.area() * area_unit, before_region.count() + after_region.count()))
    return rows


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def table(header, lines):
    widths = [max(len(str(line[column])) for line in [header] + lines) for column in range(len(header))]
    text = []
    for line in [header] + lines:
        cells = [str(value).ljust(width) if column < 2 else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(line, widths))]
        cells[-1] = str(line[-1]).ljust(widths[-1])
        text.append("  ".join(cells).rstrip())
    return text


def report(arguments, names, rows, changes, wiring_changes, seconds):
    lines = [f"before  {arguments.before}", f"after   {arguments.after}", ""]
    header = ("layer", "gds", "polygons removed", "polygons added", "area removed um2", "area added um2", "verdict")
    body = []
    for pair, removed, added, removed_area, added_area, _ in rows:
        verdict = "changed" if removed or added else "same"
        body.append((layer_label(pair, names), f"{pair[0]}/{pair[1]}", removed, added,
                     f"{removed_area:.4f}", f"{added_area:.4f}", verdict))
    lines += table(header, body)

    lines += ["", f"top cell instances changed: {len(changes)}"]
    if changes:
        lines += table(("change", "instance", "cell", "placement"), [change for change in changes])
    counts = collections.Counter((kind, cell) for kind, _, cell, _ in wiring_changes)
    lines += ["", f"via instances changed, judged by the layer rows: {len(wiring_changes)}"]
    if counts:
        lines += table(("change", "cell", "count"), [(kind, cell, count) for (kind, cell), count in sorted(counts.items())])
    lines += ["", f"compared in {seconds:.1f} s"]
    return lines


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def run(arguments):
    started = time.time()
    try:
        import klayout.db as db
    except ImportError:
        raise Failure("the klayout module is missing from this Python")

    names = layer_names(arguments.layer_map)
    allowed = {entry.strip() for entry in arguments.allowed.split(",") if entry.strip()}
    known = set(names.values()) | {name.split(".")[0] for name in names.values()}
    unknown = sorted(entry for entry in allowed if entry not in known and not re.fullmatch(r"\d+/\d+", entry))
    if unknown:
        raise Failure(f"the allowed list names layers the kit does not have: {', '.join(unknown)}")

    before = read_layout(db, arguments.before)
    after = read_layout(db, arguments.after)
    before_top = find_top(before, arguments.top, arguments.before)
    after_top = find_top(after, arguments.top or before_top.name, arguments.after)
    if abs(before.dbu - after.dbu) > 1e-12:
        raise Failure(f"database units differ, {before.dbu} and {after.dbu}")

    pairs = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))
    if not pairs:
        raise Failure("neither layout has a layer, so there is nothing to compare")

    before_layers, after_layers, before_keys, after_keys = combine(db, before, before_top, after, after_top, pairs)
    rows = compare_layers(db, before, before_top, before_layers, after_layers, arguments.threads)
    if sum(row[5] for row in rows) == 0:
        raise Failure("neither layout holds a polygon, so there is nothing to compare")

    # The combined layout has moved instances, so they are listed from fresh reads
    changes = []
    wiring_changes = []
    if before_keys != after_keys:
        fresh_before = read_layout(db, arguments.before)
        fresh_after = read_layout(db, arguments.after)
        changes = instance_changes(fresh_before, find_top(fresh_before, before_top.name, arguments.before),
                                   fresh_after, find_top(fresh_after, after_top.name, arguments.after),
                                   before_keys, after_keys)
        if not changes:
            raise Failure("the instance lists differ but no changed instance was found")

        # Routing vias are instances too. One that draws on metal and via
        # layers alone is a wiring change, which the flattened layer rows
        # count and judge: a via's M1 pad that lies within a pin changes no
        # mask.
        def drawn_pairs(layout, cell_name):
            cell = layout.cell(cell_name)
            if cell is None:
                raise Failure(f"cell {cell_name} is not in the layout")
            return {(layout.get_info(index).layer, layout.get_info(index).datatype)
                    for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty()}

        def routing_layer(pair):
            return re.fullmatch(r"[MV]\d+(\..*)?", layer_label(pair, names)) is not None

        def on_allowed_layers(change):
            kind, name, cell, placement = change
            before_cell, _, after_cell = cell.partition(" -> ")
            after_cell = after_cell or before_cell
            layouts = {"removed": [(fresh_before, before_cell)], "added": [(fresh_after, after_cell)],
                       "moved": [(fresh_before, before_cell), (fresh_after, after_cell)]}[kind]
            return all(routing_layer(pair)
                       for layout, cell_name in layouts for pair in drawn_pairs(layout, cell_name))

        wiring_changes = [change for change in changes if on_allowed_layers(change)]
        changes = [change for change in changes if not on_allowed_layers(change)]
    else:
        wiring_changes = []

    lines = report(arguments, names, rows, changes, wiring_changes, time.time() - started)
    text = "\n".join(lines) + "\n"
    if arguments.out:
        try:
            with open(arguments.out, "w") as stream:
                stream.write(text)
        except OSError as error:
            raise Failure(f"cannot write {arguments.out}: {error}")
    print(text, end="")

    changed = [row[0] for row in rows if row[1] or row[2]]
    outside = [layer_label(pair, names) for pair in changed if not is_allowed(pair, names, allowed)]
    print(f"FIGURE mask_layers_changed {len(changed)}")
    print(f"FIGURE mask_instances_changed {len(changes)}")
    print(f"FIGURE mask_via_instances_changed {len(wiring_changes)}")
    layer_word = "layer" if len(changed) == 1 else "layers"
    if not outside and not changes:
        print(f"MASKS PASS {len(changed)} {layer_word} changed, all in the allowed list")
        return 0

    reasons = []
    if outside:
        reasons.append(f"{len(outside)} outside the allowed list ({', '.join(outside)})")
    if changes:
        counts = collections.Counter(change[0] for change in changes)
        named = [f"{kind} {name if name != '-' else cell} {placement}"
                 for kind, name, cell, placement in changes[:LISTED_IN_SUMMARY]]
        more = len(changes) - LISTED_IN_SUMMARY
        tally = ", ".join(f"{counts[kind]} {kind}" for kind in ("moved", "removed", "added") if counts[kind])
        instance_word = "instance" if len(changes) == 1 else "instances"
        reasons.append(f"{len(changes)} top cell {instance_word} changed ({tally}): {'; '.join(named)}"
                       + (f" and {more} more" if more > 0 else ""))
    print(f"MASKS FAIL {len(changed)} {layer_word} changed, " + ", ".join(reasons))
    return 1


def main():
    parser = Parser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top")
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--allowed", default="M1,M2,M3,M4,M5,V1,V2,V3,V4")
    parser.add_argument("--out")
    parser.add_argument("--threads", type=int, default=4)
    try:
        arguments = parser.parse_args()
        status = run(arguments)
    except Failure as failure:
        print(f"MASKS FAIL {failure}")
        status = 1
    except Exception as error:
        print(f"MASKS FAIL {type(error).__name__}: {error}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
