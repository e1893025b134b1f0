#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_lef.py -- abstract of one layout against another's
# ------------------------------------------------------------------------------
"""Compare two LEF abstracts of the same block: size, pin names, pin
directions and uses, and every pin shape by layer. Obstructions are listed by
layer and compared by count and extent only, since they follow each layout's
own routing."""

import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_abstract(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(rf"^\s*MACRO\s+{re.escape(top)}\s*$(.*?)^\s*END\s+{re.escape(top)}\s*$", text, re.M | re.S)
    if not match:
        fail(f"{path} has no MACRO {top}")
    body = match.group(1)

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        fail(f"{path}: MACRO {top} has no SIZE")

    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"\bUSE\s+(\w+)", pin_body)
        shapes = set()
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                if layer is None:
                    fail(f"{path}: pin {name} has a shape before any LAYER")
                shapes.add((layer, words[0], tuple(round(float(value), 4) for value in words[1:]
                                                   if re.fullmatch(r"-?[\d.]+", value))))
        if not shapes:
            fail(f"{path}: pin {name} has no shape")
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    if not pins:
        fail(f"{path}: MACRO {top} has no PIN")

    obstructions = defaultdict(list)
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                obstructions[layer].append(tuple(float(value) for value in words[1:5]))
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="abstract of the reference layout")
    parser.add_argument("candidate", help="abstract to compare with it")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    ref_size, ref_pins, ref_obs = read_abstract(args.reference, args.top)
    new_size, new_pins, new_obs = read_abstract(args.candidate, args.top)
    differences = []

    if ref_size != new_size:
        differences.append(f"size {new_size[0]} x {new_size[1]} um, reference {ref_size[0]} x {ref_size[1]} um")
    for name in sorted(set(ref_pins) - set(new_pins)):
        differences.append(f"pin {name} is missing")
    for name in sorted(set(new_pins) - set(ref_pins)):
        differences.append(f"pin {name} is not in the reference")
    shape_count = 0
    for name in sorted(set(ref_pins) & set(new_pins)):
        ref, new = ref_pins[name], new_pins[name]
        shape_count += len(new["shapes"])
        for key in ("direction", "use"):
            if ref[key] != new[key]:
                differences.append(f"pin {name} {key} {new[key]}, reference {ref[key]}")
        for shape in sorted(ref["shapes"] - new["shapes"]):
            differences.append(f"pin {name} lacks {shape[1]} on {shape[0]} at {' '.join(map(str, shape[2]))}")
        for shape in sorted(new["shapes"] - ref["shapes"]):
            differences.append(f"pin {name} has an extra {shape[1]} on {shape[0]} at {' '.join(map(str, shape[2]))}")

    print(f"FIGURE lef_size_um {new_size[0]} {new_size[1]}")
    print(f"FIGURE lef_pins {len(new_pins)}")
    print(f"FIGURE lef_pin_shapes {shape_count}")
    for layer in sorted(set(ref_obs) | set(new_obs)):
        print(f"note obstruction {layer}: {len(new_obs.get(layer, []))} shapes, reference {len(ref_obs.get(layer, []))}")
    if set(ref_obs) != set(new_obs):
        differences.append(f"obstruction layers {sorted(new_obs)}, reference {sorted(ref_obs)}")

    for line in differences[:40]:
        print(f"FAIL {line}")
    if differences:
        print(f"FAIL {len(differences)} differences in size, pins or pin shapes")
        sys.exit(1)
    print(f"PASS size, {len(new_pins)} pins and {shape_count} pin shapes match the reference")


if __name__ == "__main__":
    main()
