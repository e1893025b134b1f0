#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# stale_bound.py -- bound of clearing stale estimates, from a trained profile
# ------------------------------------------------------------------------------
"""Bound the gain of writing zero estimates with estimate-valid 0."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from power_profile import fail, read_directions, read_netlist, read_power  # noqa: E402

# The eleven gates whose enables follow the context word
STAGE_GATES = [f"u_context_engine.u_context_pipe.g_context_gate[{stage}].u_gate.u_icg" for stage in range(3, 12)] + [
    "u_context_engine.u_estimate_updater.u_select_gate.u_icg",
    "u_context_engine.u_estimate_updater.u_write_gate.u_icg",
]
# Registers of the selected word, whose select the lever widens by a zero
SELECT_REGISTERS = re.compile(r"^u_context_engine\.u_estimate_updater\.(estimate_s12|energy_shift_s12)\b")
BUFFER = re.compile(r"^(BUF|INV|HB)")


def is_register(master):
    return master.startswith(("DFF", "SDF", "ASYNC_DFF"))


def is_combinational(master):
    return not is_register(master) and not master.startswith(("ICG", "fakeram", "TIE", "FILLER", "DECAP", "TAP"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True, help="summary of power_profile.py on the trained run")
    parser.add_argument("--power", required=True, help="instances.tsv of the same sign-off power run")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pair-share", type=float, required=True,
                        help="share of bins whose word and the word before both lack a valid estimate, 0 to 1")
    parser.add_argument("--reference-mw", type=float, required=True, help="release 1.4's power on the scenario")
    parser.add_argument("--revision-mw", type=float, required=True, help="the layout's power on the scenario")
    parser.add_argument("--target-mw", type=float, required=True, help="saving asked of the revision")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not 0.0 <= args.pair_share <= 1.0:
        fail(f"pair share {args.pair_share} is not between 0 and 1")
    try:
        summary = json.loads(Path(args.summary).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.summary}: {error}")
    power = read_power(args.power)
    instances, drivers, loads = read_netlist(args.netlist, read_directions(args.lef))

    def watts(name):
        if name not in power:
            fail(f"{name} has no power figure")
        return power[name]["total"]

    def net_of(name, pin):
        nets = instances[name]["pins"].get(pin)
        if not nets:
            fail(f"{name}: pin {pin} is not connected")
        return nets[0]

    def leaf_buffers(net, found):
        for load, _ in loads.get(net, []):
            master = instances[load]["master"]
            if BUFFER.match(master):
                found.add(load)
                for pin, nets in instances[load]["pins"].items():
                    if pin == "Y":
                        leaf_buffers(nets[0], found)
        return found

    def input_cone(nets, found):
        for net in nets:
            for driver, _ in drivers.get(net, []):
                master = instances[driver]["master"]
                if driver in found or not is_combinational(master):
                    continue
                found.add(driver)
                input_cone([n for pin, ns in instances[driver]["pins"].items() if pin != "Y" for n in ns], found)
        return found

    rows = []
    comparator_cells = set()
    for gate in STAGE_GATES:
        if gate not in instances:
            fail(f"stage gate {gate} is not in the netlist")
        entry = summary.get("gates", {}).get(gate)
        if entry is None:
            fail(f"stage gate {gate} is not in the profile")
        buffers = leaf_buffers(net_of(gate, "GCLK"), set())
        comparator = input_cone([net_of(gate, "ENA")], set())
        comparator_cells |= comparator
        rows.append({
            "gate": gate,
            "registers": entry["registers"],
            "pins_mw": entry["clock_mw"],
            "leaf_mw": sum(watts(name) for name in buffers) * 1e3,
            "gate_mw": watts(gate) * 1e3,
            "comparator_cells": len(comparator),
            "comparator_mw": sum(watts(name) for name in comparator) * 1e3,
        })

    select_inputs = [nets[0] for name, cell in instances.items() if SELECT_REGISTERS.match(name)
                     for pin, nets in cell["pins"].items() if pin == "D"]
    if len(select_inputs) != 229:
        fail(f"{len(select_inputs)} selected-word registers found, not 229")
    select_cone = input_cone(select_inputs, set())
    select_mw = sum(watts(name) for name in select_cone) * 1e3

    clock_mw = sum(row["pins_mw"] + row["leaf_mw"] + row["gate_mw"] for row in rows)
    # A cell that feeds several enables counts once
    comparators_mw = sum(watts(name) for name in comparator_cells) * 1e3
    bound = clock_mw * args.pair_share - comparators_mw - select_mw
    margin = args.reference_mw - args.revision_mw
    needed = args.target_mw - margin

    print(f"{'stage gate':<62} {'regs':>5} {'pins':>7} {'leaf':>7} {'gate':>7} {'cmp cells':>9} {'cmp':>7}  (mW)")
    for row in rows:
        print(f"{row['gate']:<62} {row['registers']:>5} {row['pins_mw']:>7.3f} {row['leaf_mw']:>7.3f} "
              f"{row['gate_mw']:>7.3f} {row['comparator_cells']:>9} {row['comparator_mw']:>7.3f}")
    print(f"FIGURE stage_groups_clock_mw {clock_mw:.3f}")
    print(f"FIGURE pair_share {args.pair_share:.4f}")
    print(f"FIGURE comparators_mw {comparators_mw:.3f} ({len(comparator_cells)} cells)")
    print(f"FIGURE zero_select_estimate_mw {select_mw:.3f} ({len(select_cone)} cells of the present select)")
    print(f"FIGURE stale_bound_mw {bound:.3f}")
    print(f"FIGURE margin_below_reference_mw {margin:.3f}")
    print(f"FIGURE needed_mw {needed:.3f}")
    Path(args.out).write_text(json.dumps({
        "rows": rows, "comparator_cells": len(comparator_cells), "clock_mw": clock_mw, "pair_share": args.pair_share, "comparators_mw": comparators_mw,
        "zero_select_mw": select_mw, "bound_mw": bound, "margin_mw": margin, "needed_mw": needed}, indent=2) + "\n")
    # What limits the bound: the largest of the parts taken off the scaled clock power
    parts = {"the eleven comparators": comparators_mw, "the zero select": select_mw,
             "bins with a valid estimate on either side": clock_mw * (1.0 - args.pair_share)}
    limiting = max(parts, key=parts.get)
    print(f"FIGURE stale_bound_limit {limiting} ({parts[limiting]:.2f} mW of {clock_mw:.2f} mW)")
    if bound < needed:
        print(f"FAIL  the bound {bound:.2f} mW falls short of the {needed:.2f} mW still needed, "
              f"limited by {limiting} ({parts[limiting]:.2f} mW of the groups' {clock_mw:.2f} mW)")
        return 1
    print(f"PASS  the bound {bound:.2f} mW covers the {needed:.2f} mW still needed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
