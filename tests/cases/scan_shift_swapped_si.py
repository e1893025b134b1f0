#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift_swapped_si.py -- the shift check must fail on two swapped SI nets
# ------------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]


def instance_at(chains, chain, order):
    for line in chains.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == str(chain) and fields[1] == str(order):
            return fields[2].replace("\\[", "[").replace("\\]", "]")
    sys.exit(f"no flop {order} in chain {chain}")


def scan_input_span(text, instance):
    name = re.escape("\\" + instance) + r"\s" if re.search(r"[^\w]", instance) else re.escape(instance) + r"\s"
    start = re.search(r"\s" + name, text)
    if not start:
        sys.exit(f"instance {instance} not in the netlist")
    end = text.index(");", start.end())
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, start.end(), end)
    if not pin:
        sys.exit(f"instance {instance} has no SI connection")
    return pin.start(1), pin.end(1)


def main():
    parser = argparse.ArgumentParser(description="Swaps two SI nets and expects the shift check to fail")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", default="build/scan_shift_swapped_si")
    arguments = parser.parse_args()

    netlist = Path(arguments.netlist)
    chains = Path(arguments.chains)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Tenth flops of chains 0 and 1
    text = netlist.read_text()
    first = scan_input_span(text, instance_at(chains, 0, 10))
    second = scan_input_span(text, instance_at(chains, 1, 10))
    low, high = sorted([first, second])
    swapped = (text[:low[0]] + text[high[0]:high[1]] + text[low[1]:high[0]]
               + text[low[0]:low[1]] + text[high[1]:])
    bad_netlist = work / "swapped_si.v"
    bad_netlist.write_text(swapped)
    print(f"swapped SI of chain 0 and chain 1 flop 10: {text[first[0]:first[1]]} <-> {text[second[0]:second[1]]}")

    result = subprocess.run(
        [sys.executable, str(REPOSITORY / "scripts/scan_shift/scan_shift.py"), "--netlist", str(bad_netlist),
         "--chains", str(chains), "--work", str(work / "shift")],
        capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode == 1 and "mismatch" in result.stdout:
        print("swapped SI nets detected")
        return 0
    print("swapped SI nets NOT detected")
    return 1


if __name__ == "__main__":
    sys.exit(main())
