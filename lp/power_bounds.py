#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_bounds.py -- upper bound of each power lever from the profile
# ------------------------------------------------------------------------------
"""Bound each lever of the power recovery plan from a power profile."""

import argparse
import collections
import json
import re
import sys

SIZE = re.compile(r"^(?P<family>[A-Za-z0-9]+?)x(?P<size>[0-9]+(p[0-9]+)?)(?P<suffix>[a-zA-Z]*)_ASAP7_75t_(?P<vt>[LRS]+)$")
DONT_USE = re.compile(r"x1p|xp")
SIZED_ROLES = ("combinational logic", "bank read bus", "bank write bus", "bank address and control")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def size_of(text):
    return float(text.replace("p", "."))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True, help="summary of power_profile.py")
    parser.add_argument("--table", required=True, help="instance table of power_profile.py")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the sizes that exist")
    parser.add_argument("--target-mw", type=float, required=True, help="power to recover")
    parser.add_argument("--out", required=True, help="output: bounds in JSON")
    args = parser.parse_args()

    try:
        with open(args.summary) as summary_file:
            summary = json.load(summary_file)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.summary}: {error}")
    for key in ("groups", "macros", "roles_mw", "leaf_buffers"):
        if key not in summary:
            fail(f"{args.summary} has no '{key}'")

    # Smallest usable size of each cell family
    smallest = {}
    for path in args.lef:
        try:
            with open(path) as lef:
                for line in lef:
                    if line.startswith("MACRO "):
                        name = line.split()[1]
                        match = SIZE.match(name)
                        if match and not DONT_USE.search(name):
                            family = (match.group("family"), match.group("suffix"))
                            size = size_of(match.group("size"))
                            smallest[family] = min(size, smallest.get(family, size))
        except OSError as error:
            fail(f"cannot read LEF: {error}")
    if not smallest:
        fail("no sized cell in the LEF files")

    # Sizing: a cell at its family's smallest usable size draws its internal
    # power in proportion to its size, and its input pins' switching share too
    sizing = 0.0
    upsized = 0
    try:
        with open(args.table) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header[:5] != ["instance", "cell", "role", "unit", "clock"]:
                fail(f"{args.table}: unexpected header {header}")
            for number, line in enumerate(table, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 9:
                    fail(f"{args.table} line {number}: {len(fields)} fields, not 9")
                if fields[2] not in SIZED_ROLES:
                    continue
                match = SIZE.match(fields[1])
                if not match:
                    continue
                family = (match.group("family"), match.group("suffix"))
                size = size_of(match.group("size"))
                least = smallest.get(family, size)
                if size > least:
                    upsized += 1
                    sizing += (float(fields[5]) + float(fields[7])) * (1 - least / size) * 1e3
    except OSError as error:
        fail(f"cannot read {args.table}: {error}")

    # Clock gating: every register edge that changes nothing, with the leaf
    # drivers' share of it
    gating_pins = sum(group["idle_mw"] for group in summary["groups"])
    gating_leaf = sum(group["leaf_idle_mw"] for group in summary["groups"])

    # Macro clocks: edges beyond the enabled cycles
    macro_edges = 0.0
    for macro in summary["macros"]:
        if macro["edges_per_cycle"] > 0:
            spare = max(macro["edges_per_cycle"] - macro["enabled_per_cycle"], 0.0)
            macro_edges += macro["internal_mw"] * spare / macro["edges_per_cycle"]

    hold = sum(values[3] for role, values in summary["roles_mw"].items() if role.startswith("hold padding"))
    leaf = summary["leaf_buffers"]

    bounds = collections.OrderedDict()
    bounds["clock gating of held registers"] = {
        "bound_mw": gating_pins + gating_leaf,
        "how": f"register clock pins on edges that change nothing ({gating_pins:.2f} mW) and the leaf drivers' "
               f"share of those edges ({gating_leaf:.2f} mW), from the workload's activity"}
    bounds["macro clocks"] = {
        "bound_mw": macro_edges,
        "how": "macro clock power on edges beyond the cycles with the macro enabled"}
    bounds["sizing"] = {
        "bound_mw": sizing,
        "how": f"internal and leakage power of {upsized} logic and bus cells above their family's smallest "
               f"usable size, scaled by the size they would shed"}
    bounds["hold padding"] = {
        "bound_mw": hold,
        "how": "all power of the hold padding cells"}
    bounds["clock tree"] = {
        "bound_mw": leaf["internal_mw"] + leaf["leakage_mw"],
        "how": f"internal and leakage power of the {leaf['count']} leaf buffers, which fewer leaves would shed "
               f"at most; their nets' switching stays with the clock pins"}

    total = sum(entry["bound_mw"] for entry in bounds.values())
    print(f"{'lever':<34} {'bound (mW)':>10}  how")
    for lever, entry in bounds.items():
        print(f"{lever:<34} {entry['bound_mw']:>10.3f}  {entry['how']}")
    print(f"{'sum':<34} {total:>10.3f}")
    print(f"FIGURE power_bound_sum_mw {total:.3f}")
    with open(args.out, "w") as out:
        json.dump({"bounds": bounds, "sum_mw": total, "target_mw": args.target_mw}, out, indent=1)
    if total < args.target_mw:
        print(f"FAIL the bounds add up to {total:.2f} mW, under the {args.target_mw:.2f} mW to recover")
        sys.exit(1)
    print(f"PASS the bounds add up to {total:.2f} mW, over the {args.target_mw:.2f} mW to recover")


if __name__ == "__main__":
    main()
