#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_arrivals.py -- mean clock arrivals of two layouts
# ------------------------------------------------------------------------------
"""Compare the mean register arrivals of two clock-tree check logs."""

import argparse
import re
import sys

FIGURE = re.compile(r"^FIGURE clock_mean_arrival_(\w+)_(SS|TT|FF)_ps (-?[0-9.]+)\s*$")
CORNERS = ("SS", "TT", "FF")


def read_means(path):
    means = {}
    try:
        with open(path) as log:
            for line in log:
                match = FIGURE.match(line)
                if match:
                    means[(match.group(1), match.group(2))] = float(match.group(3))
                elif line.startswith("FIGURE clock_mean_arrival_"):
                    sys.exit(f"FAIL {path}: cannot read '{line.strip()}'")
    except OSError as error:
        sys.exit(f"FAIL {error}")
    return means


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="clock-tree log of the reference layout")
    parser.add_argument("candidate", help="clock-tree log of the layout under test")
    parser.add_argument("--limit-ps", type=float, default=10.0)
    args = parser.parse_args()

    reference = read_means(args.reference)
    candidate = read_means(args.candidate)
    clocks = sorted({clock for clock, _ in reference} | {clock for clock, _ in candidate})
    if not clocks:
        sys.exit("FAIL no mean arrival in either log")

    failed = False
    worst = 0.0
    print(f"{'clock':<9} {'corner':<6} {'reference':>10} {'candidate':>10} {'change':>8}")
    for clock in clocks:
        for corner in CORNERS:
            key = (clock, corner)
            if key not in reference or key not in candidate:
                side = args.reference if key not in reference else args.candidate
                print(f"FAIL {side} has no mean arrival of {clock} at {corner}")
                failed = True
                continue
            change = candidate[key] - reference[key]
            worst = max(worst, abs(change))
            print(f"{clock:<9} {corner:<6} {reference[key]:>10.1f} {candidate[key]:>10.1f} {change:>+8.1f}")
            if abs(change) > args.limit_ps:
                print(f"FAIL {clock} at {corner} moved {change:+.1f} ps, limit {args.limit_ps:.0f} ps")
                failed = True

    print(f"FIGURE clock_mean_arrival_change_ps {worst:.1f}")
    if failed:
        sys.exit(1)
    print(f"PASS every mean arrival within {args.limit_ps:.0f} ps of the reference layout's")


if __name__ == "__main__":
    main()
