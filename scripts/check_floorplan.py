#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py -- placed design against the floorplan and scan targets
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

KIT = os.path.expandvars("$FLOW_HOME/platforms/asap7/lef")
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x256.lef", "fakeram7_64x256.lef"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}
MISC_PORTS = ("clk_core", "clk_link", "rst_core_n", "rst_link_n", "test_mode", "scan_en", "scan_in", "scan_out")
LINK_PORTS = ("pkt_", "rpt_")
SYNC_NAMES = ("u_sync_", "reset_sync", "reset_in_")
# A scan link to a port at the far end of the strip runs through up to about
# twenty repeaters that repair inserted
REPEATER_DEPTH = 40

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def note(message):
    print(f"     {message}")


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_lef_sizes():
    sizes = {}
    for name in CELL_LEFS:
        path = os.path.join(KIT, name)
        if not os.path.exists(path):
            raise SystemExit(f"FAIL missing LEF {path}")
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_statements(path, section):
    text = open(path).read()
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"FAIL {path} has no {section} section")
    return [statement.strip() for statement in match[1].split(";") if statement.strip().startswith("-")]


def read_def(path):
    if not os.path.exists(path):
        raise SystemExit(f"FAIL missing DEF {path}")
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units) for x, y in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) ", text, re.M)]
    row_steps = re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)

    components = {}
    for statement in read_statements(path, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        components[words[1]] = {
            "master": words[2],
            "x": float(place[2]) / units if place else None,
            "y": float(place[3]) / units if place else None,
            "orient": place[4] if place else None,
        }

    pins = {}
    for statement in read_statements(path, "PINS"):
        words = statement.split()
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        pins[words[1]] = {
            "layer": layer[1] if layer else None,
            "x": float(place[2]) / units if place else None,
            "y": float(place[3]) / units if place else None,
            "use": use[1] if use else "SIGNAL",
        }

    nets = {}
    for statement in read_statements(path, "NETS"):
        words = statement.split()
        nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])

    special_layers = set(re.findall(r"(?:NEW|ROUTED|FIXED) (\S+) \d+", re.search(
        r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)[0])) if "SPECIALNETS" in text else set()
    return units, die, rows, row_steps, components, pins, nets, special_layers


def read_setup(paths):
    settings = {}
    for path in paths:
        if not os.path.exists(path):
            raise SystemExit(f"FAIL missing settings file {path}")
        for match in re.finditer(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", open(path).read(), re.M):
            settings[match[1]] = match[2].strip("{}\"")
    return settings


def bank_index(name, settings):
    words = settings.get("bank_instances", "").split()
    for index, pattern in zip(words[0::2], words[1::2]):
        if fnmatch.fnmatchcase(name, pattern):
            return index
    return "?"


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def core_box(rows, row_steps, sizes):
    site_width, row_height = 0.054, 0.27
    x0 = min(float(x) for x, _, _, _ in row_steps) / UNITS
    y0 = min(float(y) for _, y, _, _ in row_steps) / UNITS
    x1 = max(float(x) / UNITS + int(count) * float(step) / UNITS for x, _, count, step in row_steps)
    y1 = max(float(y) for _, y, _, _ in row_steps) / UNITS + row_height
    return x0, y0, x1, y1


def check_utilization(components, sizes, core, die, limits):
    cell_area = macro_area = 0.0
    for name, component in components.items():
        width, height = sizes.get(component["master"], (None, None))
        if width is None:
            fail(f"utilization: no size for master {component['master']}")
            return
        if component["master"].startswith("fakeram"):
            macro_area += width * height
        elif not component["master"].startswith(("FILLER", "DECAP")):
            cell_area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / core_area
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    note(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, aspect {aspect:.2f}, "
         f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, utilization {100 * utilization:.1f}%")
    if not limits[0] <= utilization <= limits[1]:
        fail(f"utilization {100 * utilization:.1f}% outside {100 * limits[0]:.0f} to {100 * limits[1]:.0f}%")
    if not 4.0 <= aspect <= 6.0:
        fail(f"aspect ratio {aspect:.2f} is not a strip of about 5:1")


def check_macros(components, sizes, core, settings):
    banks = {name: c for name, c in components.items() if c["master"] == "fakeram7_256x256"}
    tables = {name: c for name, c in components.items() if c["master"] == "fakeram7_64x256"}
    if len(banks) != 16 or len(tables) != 2:
        fail(f"macros: found {len(banks)} banks and {len(tables)} tables, expected 16 and 2")
        return
    boxes = [(name, c["x"], c["y"], c["x"] + sizes[c["master"]][0], c["y"] + sizes[c["master"]][1])
             for name, c in {**banks, **tables}.items()]
    for index, (name, x0, y0, x1, y1) in enumerate(boxes):
        if x0 < core[0] - 1e-3 or y0 < core[1] - 1e-3 or x1 > core[2] + 1e-3 or y1 > core[3] + 1e-3:
            fail(f"macros: {name} lies outside the core")
        for other, u0, v0, u1, v1 in boxes[index + 1:]:
            if x0 < u1 and u0 < x1 and y0 < v1 and v0 < y1:
                fail(f"macros: {name} overlaps {other}")
    width, height = sizes["fakeram7_256x256"]
    row = sorted(banks.items(), key=lambda item: item[1]["x"])
    for name, bank in row:
        if abs(bank["y"] + height - core[3]) > 0.3:
            fail(f"macros: bank {name} is not flush with the north core edge")
    center = (core[0] + core[2]) / 2
    west = [item for item in row if item[1]["x"] + width <= center]
    east = [item for item in row if item[1]["x"] >= center]
    if len(west) != 8 or len(east) != 8:
        fail(f"macros: {len(west)} banks west and {len(east)} east of the center")
    channel_limit = float(settings.get("pin_channel", 10.0))
    for half in (west, east):
        for left, right in zip(half[0::2], half[1::2]):
            # R0 (N) has its pins on the left edge, MY (FN) on the right edge
            if left[1]["orient"] != "FN" or right[1]["orient"] != "N":
                fail(f"macros: pair {left[0]} ({left[1]['orient']}) and {right[0]} ({right[1]['orient']}) "
                     f"do not face their channel")
            channel = right[1]["x"] - (left[1]["x"] + width)
            if not 0.8 * channel_limit <= channel <= 1.4 * channel_limit:
                fail(f"macros: channel between {left[0]} and {right[0]} is {channel:.2f} um")
    order = settings.get("bank_order", "").split()
    if order:
        indices = []
        for name, _ in row:
            indices.append(bank_index(name, settings))
        if indices != order:
            fail(f"macros: bank order west to east is {indices}, expected {order}")
    west_table, east_table = sorted(tables.items(), key=lambda item: item[1]["x"])
    table_width = sizes["fakeram7_64x256"][0]
    if west_table[1]["orient"] != "FN" or east_table[1]["orient"] != "N":
        fail("macros: the two tables do not face each other across the center column")
    if not (west[-1][1]["x"] + width <= west_table[1]["x"] and east_table[1]["x"] + table_width <= east[0][1]["x"]):
        fail("macros: the tables do not stand in the center column")
    return west[-1][1]["x"] + width, east[0][1]["x"]


def check_keepouts(components, sizes, halo):
    macros = [(c["x"] - halo, c["y"] - halo, c["x"] + sizes[c["master"]][0] + halo,
               c["y"] + sizes[c["master"]][1] + halo) for c in components.values() if c["master"].startswith("fakeram")]
    inside = 0
    for name, component in components.items():
        if component["master"].startswith("fakeram") or component["x"] is None:
            continue
        width, height = sizes[component["master"]]
        x0, y0, x1, y1 = component["x"], component["y"], component["x"] + width, component["y"] + height
        for box in macros:
            if x0 < box[2] - 1e-3 and x1 > box[0] + 1e-3 and y0 < box[3] - 1e-3 and y1 > box[1] + 1e-3:
                inside += 1
                if inside <= 5:
                    fail(f"keep-out: {name} overlaps a macro or its halo")
                break
    if inside > 5:
        fail(f"keep-out: {inside} cells in all overlap macros or halos")


def check_pins(pins, die, column, bank_bottom):
    width = die[2] - die[0]
    height = die[3] - die[1]
    eps = 0.5
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != "M7":
                fail(f"pins: supply pin {name} is on {pin['layer']}, not M7")
            continue
        if pin["x"] is None:
            fail(f"pins: {name} is not placed")
            continue
        lane = re.match(r"ant(\d)_", name)
        if lane:
            index = int(lane[1])
            low, high = die[0] + index * width / 8, die[0] + (index + 1) * width / 8
            if abs(pin["y"] - die[1]) > eps or not low <= pin["x"] <= high:
                fail(f"pins: {name} at ({pin['x']:.2f}, {pin['y']:.2f}) is outside lane {index}'s eighth of the south edge")
        elif name.startswith(LINK_PORTS):
            if abs(pin["y"] - die[3]) > eps or not column[0] <= pin["x"] <= column[1]:
                fail(f"pins: {name} at ({pin['x']:.2f}, {pin['y']:.2f}) is not on the north edge over the center column")
        elif name.startswith(MISC_PORTS):
            # The bank row covers the upper part of the west edge, so the middle
            # of the edge is taken as the middle of the span below it.
            low, high = die[1], die[1] + (bank_bottom - die[1])
            if abs(pin["x"] - die[0]) > eps or not low + (high - low) / 4 <= pin["y"] <= high - (high - low) / 4:
                fail(f"pins: {name} at ({pin['x']:.2f}, {pin['y']:.2f}) is not at the middle of the west edge below the banks")
        else:
            fail(f"pins: {name} belongs to no edge")


def check_layers(settings, special_layers):
    for key in ("signal_layers", "clock_layers"):
        layers = settings.get(key, "")
        top = re.findall(r"M(\d)", layers)
        if not top:
            fail(f"layers: setting {key} is missing")
        elif max(int(level) for level in top) > 7:
            fail(f"layers: {key} reaches above M7 ({layers})")
    high = {layer for layer in special_layers if layer in ("M8", "M9", "V7", "V8", "Pad")}
    if high:
        fail(f"layers: supply wires on {sorted(high)}")


def check_chains(components, pins, nets, chains_file):
    if not os.path.exists(chains_file):
        fail(f"chains: missing chain file {chains_file}")
        return
    driver_of = {}
    loads_of = defaultdict(list)
    net_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                if pin.startswith("scan_in") or pin in ("clk_core", "clk_link"):
                    driver_of[net] = (instance, pin)
                else:
                    loads_of[net].append((instance, pin))
            elif pin in OUTPUT_PINS:
                driver_of[net] = (instance, pin)
            else:
                loads_of[net].append((instance, pin))

    def clock_of(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None or net not in driver_of:
                return None
            source, pin = driver_of[net]
            if source == "PIN":
                return pin
            master = components[source]["master"]
            input_pin = "CLK" if master.startswith("ICG") else "A"
            net = net_of.get((source, input_pin))
        return None

    def reaches_chain(buffer, chain, depth):
        loads = loads_of.get(net_of.get((buffer, "Y")), [])
        if any(pin == "SI" or (instance, pin) == ("PIN", f"scan_out[{chain}]") for instance, pin in loads):
            return True
        return depth > 0 and any(reaches_chain(instance, chain, depth - 1) for instance, pin in loads
                                 if instance != "PIN" and pin == "A"
                                 and components[instance]["master"].startswith(("BUF", "HB", "INV", "CKINV")))

    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    seen = set()
    for chain in range(8):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        order = []
        for _ in range(len(components)):
            loads = loads_of.get(net, [])
            if ("PIN", f"scan_out[{chain}]") in loads:
                break
            next_flop = [instance for instance, pin in loads if pin == "SI"]
            buffers = [instance for instance, pin in loads if instance != "PIN" and pin == "A"
                       and components[instance]["master"].startswith(("BUF", "HB", "INV", "CKINV"))]
            # A chain may pass through repair and port buffers that also feed logic
            onward = [instance for instance in buffers if reaches_chain(instance, chain, REPEATER_DEPTH)]
            if len(next_flop) == 1:
                order.append(next_flop[0])
                net = net_of.get((next_flop[0], "QN"))
            elif not next_flop and len(onward) == 1:
                net = net_of.get((onward[0], "Y"))
            else:
                fail(f"chains: chain {chain} breaks after {len(order)} flops at net {net}")
                order = None
                break
        if order is None:
            continue
        if not order:
            fail(f"chains: chain {chain} holds no flop")
            continue
        clocks = {clock_of(instance) for instance in order}
        wanted = "clk_link" if chain == 7 else "clk_core"
        if clocks != {wanted}:
            fail(f"chains: chain {chain} holds flops of {sorted(map(str, clocks))}, expected only {wanted}")
        synchronizers = [instance for instance in order if any(part in instance for part in SYNC_NAMES)]
        if synchronizers:
            fail(f"chains: chain {chain} holds synchronizer flops such as {synchronizers[0]}")
        seen.update(order)
        note(f"chain {chain}: {len(order)} flops on {wanted}")
    left_out = scan_flops - seen
    if left_out:
        fail(f"chains: {len(left_out)} scan flops are in no chain, such as {sorted(left_out)[0]}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--setup", nargs="+", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--utilization", nargs=2, type=float, default=[0.45, 0.75])
arguments = parser.parse_args()

sizes = read_lef_sizes()
UNITS, die, rows, row_steps, components, pins, nets, special_layers = read_def(arguments.def_file)
settings = read_setup(arguments.setup)
core = core_box(rows, row_steps, sizes)

check_utilization(components, sizes, core, die, arguments.utilization)
column = check_macros(components, sizes, core, settings)
check_keepouts(components, sizes, float(settings.get("macro_halo", 1.0)) - 0.01)
if column:
    check_pins(pins, die, column, min(c['y'] for c in components.values() if c['master'] == 'fakeram7_256x256'))
check_layers(settings, special_layers)
check_chains(components, pins, nets, arguments.chains)

if failures:
    print(f"floorplan check: {len(failures)} failures")
    sys.exit(1)
print("floorplan check: passed")
