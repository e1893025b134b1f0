#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# hold_groups.py -- groups of register hold padding by clock branches
# ------------------------------------------------------------------------------
"""Sorts the padded register endpoints that hold_groups.tcl writes into groups
by the clock branches of launch and capture, and prints the largest groups."""

import argparse
import collections
import csv
import statistics
import sys

COLUMNS = ["endpoint", "buffers", "launch", "capture", "launch_branch", "capture_branch", "parting",
           "arrival_launch_ss", "arrival_capture_ss", "arrival_parting_ss",
           "arrival_launch_ff", "arrival_capture_ff", "arrival_parting_ff", "slack_ff"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def module_of(instance):
    return instance.rsplit(".", 1)[0] if "." in instance else "(top)"


def branch_label(branch, register):
    kind, _, name = branch.partition(" ")
    name = name.replace("\\", "")
    if kind == "gate":
        gate, _, copy = name.partition("_region")
        label = module_of(gate) if gate.endswith(".u_icg") else gate
        return f"{label} copy {copy}" if copy else label
    return "free " + module_of(register.replace("\\", ""))


def short(name, keep=2):
    parts = name.replace("\\", "").split(".")
    return ".".join(parts[-keep:])


def read_rows(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            fail(f"{path} has columns {reader.fieldnames}, expected {COLUMNS}")
        rows = []
        for number, row in enumerate(reader, start=2):
            try:
                row["buffers"] = int(row["buffers"])
                for key in COLUMNS[7:]:
                    row[key] = float(row[key]) if row[key] != "" else None
            except ValueError:
                fail(f"{path} line {number} cannot be read")
            rows.append(row)
    if not rows:
        fail(f"{path} holds no endpoint")
    return rows


def mean(values):
    values = [value for value in values if value is not None]
    return statistics.mean(values) if values else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--groups", type=int, default=10)
    arguments = parser.parse_args()

    rows = read_rows(arguments.table)
    groups = collections.defaultdict(list)
    for row in rows:
        key = (branch_label(row["launch_branch"], row["launch"]), branch_label(row["capture_branch"], row["capture"]))
        groups[key].append(row)

    total = sum(row["buffers"] for row in rows)
    same_branch = sum(row["buffers"] for row in rows if row["launch_branch"] == row["capture_branch"])
    print(f"FIGURE padded_endpoints {len(rows)}")
    print(f"FIGURE padding_buffers {total}")
    print(f"FIGURE padding_same_branch {same_branch}")
    print(f"FIGURE groups {len(groups)}")

    header = ("launch branch", "capture branch", "parting point", "ends", "diff SS", "diff FF",
              "unshared SS", "padding")
    print("\t".join(header))
    ranked = sorted(groups.items(), key=lambda item: -sum(row["buffers"] for row in item[1]))
    for (launch, capture), members in ranked[:arguments.groups]:
        parting = collections.Counter(row["parting"] for row in members).most_common(1)[0][0]
        diff_ss = mean(row["arrival_capture_ss"] - row["arrival_launch_ss"] for row in members)
        diff_ff = mean(row["arrival_capture_ff"] - row["arrival_launch_ff"] for row in members)
        unshared = mean((row["arrival_capture_ss"] - row["arrival_parting_ss"]
                         + row["arrival_launch_ss"] - row["arrival_parting_ss"]) / 2
                        for row in members if row["arrival_parting_ss"] is not None)
        padding = sum(row["buffers"] for row in members)
        print("\t".join([launch, capture, short(parting, 1), str(len(members)), f"{diff_ss:+.1f}",
                         f"{diff_ff:+.1f}", f"{unshared:.1f}", str(padding)]))
    top = sum(sum(row["buffers"] for row in members) for _, members in ranked[:arguments.groups])
    print(f"FIGURE padding_top_groups {top}")


if __name__ == "__main__":
    main()
