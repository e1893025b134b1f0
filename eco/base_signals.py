# ------------------------------------------------------------------------------
# base_signals.py -- base cells whose routed pins carry another signal
# ------------------------------------------------------------------------------
"""Lists the outputs of synthesized base cells that the routed database no
longer drives with their synthesized signal.

The layout's repair keeps most cell names but rebuilds logic around them: an
inverter can end up behind another inverter under its old name, so that its
pin carries the complement. Each output of the synthesized netlist is compared
by signature with the same pin of the routed netlist, on the same random
values of ports, registers, clock gates and macros. The layout step builds
the listed cells again from the synthesized netlist where the patch reads
them.
"""

import argparse

from netlist_patch import Netlist, Signatures, kind, read_directions, read_functions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synthesized", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    synthesized = Netlist(args.synthesized, directions)
    routed = Netlist(args.routed, directions)
    synthesized_signatures = Signatures(synthesized, functions)
    routed_signatures = Signatures(routed, functions)

    compared = 0
    missing = 0
    changed = []
    for name, (master, pins) in sorted(synthesized.cells.items()):
        if kind(master) != "logic":
            continue
        if name not in routed.cells:
            missing += 1
            continue
        routed_pins = routed.cells[name][1]
        for pin, net in sorted(pins.items()):
            if synthesized.direction(master, pin) != "OUTPUT":
                continue
            compared += 1
            routed_net = routed_pins.get(pin)
            if routed_net is None or synthesized_signatures.of(net) != routed_signatures.of(routed_net):
                changed.append((name, pin))

    with open(args.out, "w") as out:
        out.write("# instance pin\n")
        for name, pin in changed:
            out.write(f"{name} {pin}\n")
    print(f"compared outputs     {compared}")
    print(f"cells not routed     {missing}")
    print(f"other signal         {len(changed)}")


if __name__ == "__main__":
    main()
