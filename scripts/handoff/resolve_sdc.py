#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# resolve_sdc.py -- stand-alone mode constraints with a fixed port reference
# ------------------------------------------------------------------------------
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ARRIVAL_SET = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
HELPER_SOURCE = re.compile(r"^\s*source\s+\S*sdc\.tcl\s*$")
TREE_TEST = re.compile(r"^if\s+\{\[info exists ::clock_tree_built\].*\{\s*$")
LEFTOVER = re.compile(r"\b(source|at_mean_arrival|mean_clock_arrival|clock_tree_built)\b")


def read_arrivals(paths):
    """{clock: {corner: {pin: ps}}} from the timing runs' arrival lists."""
    arrivals = defaultdict(dict)
    for path in paths:
        corner = Path(path).stem.rsplit("_", 1)[1]
        for line in Path(path).read_text().splitlines():
            clock, pin, time = line.split("\t")
            arrivals[clock].setdefault(corner, {})[pin] = float(time)
    return arrivals


def pick_reference(by_corner):
    """Register pin whose largest distance from its corner's mean is least."""
    means = {corner: sum(pins.values()) / len(pins) for corner, pins in by_corner.items()}
    common = set.intersection(*(set(pins) for pins in by_corner.values()))
    if not common:
        sys.exit("FAIL no register is clocked at every corner")
    best = min(sorted(common),
               key=lambda pin: max(abs(by_corner[c][pin] - means[c]) for c in by_corner))
    return best, means


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--references", required=True)
    parser.add_argument("arrivals", nargs="+")
    args = parser.parse_args()

    # Reference of each clock
    arrivals = read_arrivals(args.arrivals)
    corners = sorted({c for by_corner in arrivals.values() for c in by_corner}, key="SSTTFF".find)
    references = {}
    table = ["clock     corner  registers   mean (ps)  reference (ps)  off (ps)  reference pin"]
    for clock in sorted(arrivals):
        pin, means = pick_reference(arrivals[clock])
        references[clock] = pin
        for corner in corners:
            time = arrivals[clock][corner][pin]
            table.append(f"{clock:<9} {corner:<7} {len(arrivals[clock][corner]):>9}  {means[corner]:>10.2f}"
                         f"  {time:>14.2f}  {time - means[corner]:>8.2f}  {pin}")
    Path(args.references).write_text("\n".join(table) + "\n")

    # Constraints
    source = Path(args.sdc).read_text().splitlines()
    name = Path(args.out).name
    lines = []
    variables = {}
    skip_block = False
    for number, line in enumerate(source):
        if number == 1 and line.startswith("#"):
            lines.append(f"# {name} -- {line.split('--', 1)[1].strip()}, stand-alone")
            continue
        if skip_block:
            if line.strip() == "}":
                skip_block = False
            continue
        if TREE_TEST.match(line):
            lines.append("set_propagated_clock [all_clocks]")
            skip_block = True
            continue
        if HELPER_SOURCE.match(line):
            continue
        match = ARRIVAL_SET.match(line)
        if match:
            variable, clock = match.groups()
            if clock not in references:
                sys.exit(f"FAIL no register arrivals for {clock}")
            reference = variable.replace("arrival", "reference")
            variables[variable] = (clock, reference)
            times = ", ".join(f"{corner} {arrivals[clock][corner][references[clock]]:.1f}" for corner in corners)
            lines.append(f"# {clock} arrives at its reference at {times} ps")
            lines.append(f"set {reference} [get_pins {{{references[clock]}}}]")
            continue
        for variable, (clock, reference) in variables.items():
            line = line.replace(f"{{*}}${variable}", f"-clock {clock} -reference_pin ${reference}")
        lines.append(line)

    # The comment above the helper's source line speaks of the tree
    text = "\n".join(lines) + "\n"
    text = re.sub(r"# Port budgets count from the mean clock arrival.*?\n(?=# \w+ arrives)",
                  "# Port budgets count from the clock arrival at one register of each clock,\n"
                  "# the one nearest the mean arrival of the clock's registers at every corner.\n",
                  text, flags=re.S)
    for number, line in enumerate(text.splitlines(), 1):
        code = line.split("#", 1)[0]
        if LEFTOVER.search(code):
            sys.exit(f"FAIL {name}:{number} still depends on the sign-off helper: {line.strip()}")
    Path(args.out).write_text(text)
    print(f"{name}: references {', '.join(f'{c} {p}' for c, p in references.items())}")


if __name__ == "__main__":
    main()
