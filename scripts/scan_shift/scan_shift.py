#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py -- builds and runs the scan shift simulation of a netlist
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

SCRIPT_DIR = Path(__file__).resolve().parent
CHAINS = 8
FLAVORS = ("L", "R", "SL")
KIT_FILES = (
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "empty.v",
)
MACRO_MODELS = ("fakeram7_256x256.sv", "fakeram7_64x256.sv")

# Clock-to-output delay of every register, in ns. The kit's models switch
# in zero time, and a flop behind a clock gate or a tree buffer would then
# sample its neighbour's new value.
CLOCK_TO_OUTPUT = 0.02


def fail(message):
    print(f"scan shift FAILED: {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched netlist")
    parser.add_argument("--netlist", required=True, help="netlist written by write_verilog")
    parser.add_argument("--chains", required=True, help="chain list: chain, order, instance")
    parser.add_argument("--work", default="build/scan_shift", help="folder for models and the simulation")
    parser.add_argument("--extra-bits", type=int, default=64, help="bits checked beyond the chain length")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--unchained", default=None,
                        help="glob of scan flops that stand outside the chains with SE and SI tied low")
    return parser.parse_args()


# ------------------------------------------------------------------------------
# Chain list
# ------------------------------------------------------------------------------

def read_chains(path):
    orders = {chain: [] for chain in range(CHAINS)}
    ends = {chain: {} for chain in range(CHAINS)}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 3:
            fail(f"{path}:{number}: expected chain, order and instance")
        chain, order = int(fields[0]), int(fields[1])
        if chain not in orders:
            fail(f"{path}:{number}: chain {chain} is not one of 0 to {CHAINS - 1}")
        orders[chain].append(order)
        ends[chain][order] = fields[2]
    lengths = []
    for chain in range(CHAINS):
        if not orders[chain]:
            fail(f"chain {chain} has no flops in {path}")
        if sorted(orders[chain]) != list(range(1, len(orders[chain]) + 1)):
            fail(f"chain {chain} in {path} does not count 1 to {len(orders[chain])}")
        lengths.append(len(orders[chain]))
    firsts = [ends[chain][1] for chain in range(CHAINS)]
    lasts = [ends[chain][lengths[chain]] for chain in range(CHAINS)]
    return lengths, firsts, lasts


# ------------------------------------------------------------------------------
# Inverters at the chain ends
# ------------------------------------------------------------------------------
# Repair may put inverters between a scan port and its end flop, and may hang
# scan_out on the inverted branch of the last flop's logic loads. The path is
# traced back through repeaters only, and each inverter on it flips the
# chain's expected output.

INSTANCE_PATTERN = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN_PATTERN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")


def read_drivers(netlist_text):
    drivers = {}
    for cell, instance, body in INSTANCE_PATTERN.findall(netlist_text):
        pins = dict(PIN_PATTERN.findall(body))
        for pin in ("Y", "QN", "Q", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = (cell, instance.lstrip("\\"), pins)
    return drivers


def chain_inversions(drivers, lengths, firsts, lasts, netlist_text):
    flop_pins = {}
    for cell, instance, body in INSTANCE_PATTERN.findall(netlist_text):
        if cell.startswith("SDFH"):
            flop_pins[instance.lstrip("\\")] = dict(PIN_PATTERN.findall(body))
    mask = 0
    for chain in range(CHAINS):
        first = firsts[chain].replace("\\", "")
        last = lasts[chain].replace("\\", "")
        if first not in flop_pins or last not in flop_pins:
            fail(f"chain {chain}: end flop {first} or {last} is not in the netlist")
        inverters = 0
        for start, goal in ((flop_pins[first]["SI"], f"scan_in[{chain}]"),
                            (f"scan_out[{chain}]", flop_pins[last]["QN"])):
            net = start
            for _ in range(256):
                if net == goal:
                    break
                if net not in drivers:
                    fail(f"chain {chain}: net {net} has no driver on the way to {goal}")
                cell, instance, pins = drivers[net]
                if not REPEATER.match(cell):
                    fail(f"chain {chain}: the way to {goal} passes through {instance} ({cell})")
                inverters += bool(INVERTER.match(cell))
                net = pins["A"]
            else:
                fail(f"chain {chain}: no way from {start} to {goal}")
        mask |= (inverters % 2) << chain
    return mask


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
# Run-time copies of the kit's RVT models, renamed for each threshold flavor
# that the netlist uses. Primitives are written once, the clock gates come
# from clock_gate_cell.v, and every register gets a wrapper that delays its
# outputs.

BLOCK_PATTERN = re.compile(r"^\s*(module|primitive)\s+(\w+)\b.*?^\s*end\1\b", re.S | re.M)
PORT_PATTERN = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def kit_blocks(kit_dir):
    modules = {}
    primitives = {}
    for name in KIT_FILES:
        text = (kit_dir / name).read_text()
        for match in BLOCK_PATTERN.finditer(text):
            kind, block_name = match.group(1), match.group(2)
            target = modules if kind == "module" else primitives
            target.setdefault(block_name, match.group(0))
    return modules, primitives


def register_wrapper(cell, body):
    ports = []
    outputs = []
    for direction, names in PORT_PATTERN.findall(body):
        for name in names.split(","):
            ports.append((direction, name.strip()))
            if direction == "output":
                outputs.append(name.strip())
    header = ", ".join(name for _, name in ports)
    lines = [f"module {cell} ({header});"]
    lines += [f"  {direction} {name};" for direction, name in ports]
    lines += [f"  wire {name}_cell;" for name in outputs]
    lines += [f"  assign #({CLOCK_TO_OUTPUT}) {name} = {name}_cell;" for name in outputs]
    connections = ", ".join(
        f".{name}({name}_cell)" if direction == "output" else f".{name}({name})" for direction, name in ports
    )
    lines.append(f"  {cell}_cell u_cell ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(netlist_text, kit_dir, work):
    used = Counter(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist_text, re.M))
    modules, primitives = kit_blocks(kit_dir)
    gate_model = BLOCK_PATTERN.search((SCRIPT_DIR / "clock_gate_cell.v").read_text()).group(0)

    parts = ["`timescale 1ns/10ps", "`celldefine"]
    parts += primitives.values()
    for cell in sorted(used):
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(\w+)", cell)
        base, flavor = match.group(1), match.group(2)
        if flavor not in FLAVORS:
            fail(f"cell {cell} has no model")
        if base.startswith("ICG"):
            parts.append(re.sub(r"ICG\w+", cell, gate_model, count=1))
            continue
        kit_name = f"{base}_ASAP7_75t_R"
        if kit_name not in modules:
            fail(f"cell {cell} has no model in the kit")
        body = modules[kit_name].replace(kit_name, cell)
        if base.startswith(("DFF", "SDF", "DHL", "DLL")):
            parts.append(body.replace(f"module {cell}", f"module {cell}_cell", 1))
            parts.append(register_wrapper(cell, body))
        else:
            parts.append(body)
    parts.append("`endcelldefine")

    models = work / "cells.v"
    models.write_text("\n\n".join(parts) + "\n")
    return models, used


# ------------------------------------------------------------------------------
# Flops outside the chains
# ------------------------------------------------------------------------------
# Spare flops stand outside the chains. Each must have SE and SI on a net
# that a tie-low cell drives, so that it never loads a chain in shift.

def unchained_flops(netlist_text, pattern, chains):
    if pattern is None:
        return 0
    tie_low = set(re.findall(r"^\s*TIELO\w+\s+\S+\s*\(\s*\.L\((\S+?)\)\s*\);", netlist_text, re.M))
    chained = set(line.split()[2] for line in chains.read_text().splitlines()
                  if line.split() and not line.startswith("#"))
    count = 0
    for cell, name, body in re.findall(r"^\s*(SDFH\w+)\s+(\S+)\s*\((.*?)\);", netlist_text, re.M | re.S):
        if not fnmatch.fnmatchcase(name, pattern):
            continue
        if name in chained:
            fail(f"{name} is in the chain list and matches the unchained pattern {pattern}")
        pins = dict(re.findall(r"\.(\w+)\(\s*(\S*?)\s*\)", body))
        for pin in ("SE", "SI"):
            if pins.get(pin) not in tie_low:
                fail(f"unchained flop {name} has {pin} on {pins.get(pin) or 'no net'}, not on a tie-low net")
        count += 1
    if count == 0:
        fail(f"no scan flop matches the unchained pattern {pattern}")
    print(f"unchained    {count} scan flops matching {pattern}, SE and SI tied low")
    return count


# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    netlist = Path(arguments.netlist)
    chains = Path(arguments.chains)
    work = Path(arguments.work)
    kit_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog"

    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    if not chains.is_file():
        fail(f"no chain list {chains}")
    lengths, firsts, lasts = read_chains(chains)

    netlist_text = netlist.read_text()
    scan_cells = len(re.findall(r"^\s*SDFH\w+\s", netlist_text, re.M))
    unchained = unchained_flops(netlist_text, arguments.unchained, chains)
    if scan_cells - unchained != sum(lengths):
        fail(f"netlist has {scan_cells} scan flops, {unchained} of them outside the chains, "
             f"the chain list {sum(lengths)}")

    work.mkdir(parents=True, exist_ok=True)
    models, used = write_models(netlist_text, kit_dir / "stdcell", work)
    print(f"netlist      {netlist}")
    print(f"cell types   {len(used)}, instances {sum(used.values())}")
    print(f"chains       {' '.join(str(length) for length in lengths)}")
    invert = chain_inversions(read_drivers(netlist_text), lengths, firsts, lasts, netlist_text)
    print(f"inverted     {' '.join(str((invert >> chain) & 1) for chain in range(CHAINS))}")

    parameters = [f"-Pscan_shift_tb.LENGTH_{chain}={length}" for chain, length in enumerate(lengths)]
    parameters.append(f"-Pscan_shift_tb.INVERT={invert}")
    parameters += [f"-Pscan_shift_tb.EXTRA_BITS={arguments.extra_bits}", f"-Pscan_shift_tb.SEED={arguments.seed}"]
    image = work / "scan_shift.vvp"
    compile_command = [
        "iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", *parameters,
        str(SCRIPT_DIR / "scan_shift_tb.sv"), str(netlist), str(models),
        *[str(kit_dir / name) for name in MACRO_MODELS],
    ]
    compiled = subprocess.run(compile_command, capture_output=True, text=True)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(compiled.stderr[-3000:])
        fail(f"compilation, see {work / 'compile.log'}")

    simulation = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True)
    (work / "simulation.log").write_text(simulation.stdout + simulation.stderr)
    print(simulation.stdout, end="")
    if simulation.returncode != 0 or "scan shift passed" not in simulation.stdout:
        fail(f"see {work / 'simulation.log'}")


if __name__ == "__main__":
    main()
