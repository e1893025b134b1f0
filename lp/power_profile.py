#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_profile.py -- power of a routed layout by unit and role
# ------------------------------------------------------------------------------
"""Group the sign-off power list of a routed layout by role and by RTL unit.

Inputs are the per-instance power list and the activity of a sign-off power
run, the final netlist and the cell LEFs. Every instance of the list gets one
role; one that fits none is listed and counted as unclassified.
"""

import argparse
import collections
import json
import re
import sys

import numpy

CLOCK_PORTS = ("clk_core", "clk_link")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAP|TIEHI|TIELO)")
REGION_COPY = re.compile(r"_region[0-9]+$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_directions(lef_files):
    directions = collections.defaultdict(dict)
    for path in lef_files:
        macro = pin = None
        try:
            with open(path) as lef:
                for line in lef:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO":
                        macro = words[1]
                    elif words[0] == "PIN" and macro:
                        pin = words[1]
                    elif words[0] == "DIRECTION" and macro and pin:
                        directions[macro][pin] = words[1].lower()
                        directions[macro][pin.split("[")[0]] = words[1].lower()
                    elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
        except OSError as error:
            fail(f"cannot read LEF: {error}")
    if not directions:
        fail("no pin directions in the LEF files")
    return directions


def split_connections(text):
    """Return (pin, [nets]) pairs of a .PIN(expr) list."""
    pairs = []
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            break
        open_at = text.find("(", start)
        pin = text[start + 1:open_at].strip()
        depth = 0
        for index in range(open_at, len(text)):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    break
        else:
            fail(f"unbalanced connection list at '{text[start:start + 60]}'")
        expression = text[open_at + 1:index].strip()
        nets = [net.strip() for net in expression.strip("{}").split(",") if net.strip()]
        pairs.append((pin, [net.lstrip("\\").strip() for net in nets]))
        position = index + 1
    return pairs


def read_netlist(path, directions):
    """Instances with master and pins, and each net's drivers and loads."""
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        fail(f"cannot read netlist: {error}")
    body = text[text.find(");") + 2:text.rfind("endmodule")]
    instances = {}
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    statement = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_\[\]$.]+)\s*\((.*)\)\s*$", re.S)
    for piece in body.split(";"):
        piece = piece.strip()
        if not piece or piece.split()[0] in ("input", "output", "wire", "inout"):
            continue
        if piece.startswith("assign"):
            fail(f"the netlist has an assign statement, which this script does not follow: {piece[:80]}")
        match = statement.match(piece)
        if not match:
            fail(f"unparsed netlist statement: {piece[:80]}")
        master, name, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if master not in directions:
            fail(f"{name}: master {master} is in no LEF")
        pins = {}
        for pin, nets in split_connections(connections):
            base = pin.split("[")[0]
            direction = directions[master].get(pin) or directions[master].get(base)
            if direction is None:
                fail(f"{name}: pin {pin} of {master} is in no LEF")
            pins[pin] = nets
            for net in nets:
                if direction == "output":
                    drivers[net].append((name, pin))
                else:
                    loads[net].append((name, pin))
        instances[name] = {"master": master, "pins": pins}
    if not instances:
        fail(f"no instance in {path}")
    return instances, drivers, loads


def read_power(path):
    power = {}
    try:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{path}: unexpected header {header}")
            for number, line in enumerate(table, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    fail(f"{path} line {number}: {len(fields)} fields, not 6")
                try:
                    values = [float(field) for field in fields[2:]]
                except ValueError:
                    fail(f"{path} line {number}: unparsed power figures '{line.strip()}'")
                power[fields[0]] = {"cell": fields[1], "internal": values[0], "switching": values[1],
                                    "leakage": values[2], "total": values[3]}
    except OSError as error:
        fail(f"cannot read the power list: {error}")
    if not power:
        fail(f"{path} lists no instance")
    return power


def read_activity(path):
    rates = {}
    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')
    try:
        with open(path) as activity:
            for number, line in enumerate(activity, start=1):
                if line.startswith("foreach {objects setter}"):
                    # The loop that applies the table closes the file
                    break
                match = entry.match(line)
                if not match:
                    fail(f"{path} line {number}: unparsed activity '{line.strip()[:80]}'")
                name = match.group(1).replace("\\", "")
                rates[name] = (float(match.group(2)), float(match.group(3)))
    except OSError as error:
        fail(f"cannot read the activity: {error}")
    if not rates:
        fail(f"{path} holds no activity")
    return rates


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

def unit_of(name):
    """RTL unit of an instance name, lanes and banks taken together."""
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) < 2:
        return "top"
    first = re.sub(r"_[0-9]+$", "", parts[0])
    if first == "u_context_engine" and len(parts) > 2:
        second = re.sub(r"_[0-9]+$", "", parts[1])
        return f"u_context_engine.{second}"
    return first


# ------------------------------------------------------------------------------
# Profile
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="instances.tsv of a sign-off power run")
    parser.add_argument("--activity", required=True, help="activity.tcl of the same run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--macro-mw", type=float, required=True,
                        help="power that the configuration adds to the macros beyond their Liberty")
    parser.add_argument("--clock-mhz", type=float, default=1100.0, help="clk_core frequency of the workload")
    parser.add_argument("--table", required=True, help="output: one line per instance with role and unit")
    parser.add_argument("--summary", required=True, help="output: figures for the bounds, in JSON")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    instances, drivers, loads = read_netlist(args.netlist, directions)
    power = read_power(args.power)
    rates = read_activity(args.activity)
    try:
        with open(args.report) as report:
            figures = json.load(report)["figures"]
        split = {key: figures[key] for key in ("power_mw", "internal_power_mw", "switching_power_mw",
                                               "leakage_power_mw", "clock_power_mw", "sequential_power_mw",
                                               "combinational_power_mw", "macro_power_mw")}
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the power split from {args.report}: {error}")

    # Fill and tap cells are in the layout but not in the netlist
    missing = [name for name in power if name not in instances and not PHYSICAL.match(power[name]["cell"])]
    if missing:
        fail(f"{len(missing)} instances of the power list are not in the netlist, first {missing[0]}")
    cycle_rate = args.clock_mhz * 1e6

    def rate(instance, pin):
        key = f"{instance}.{pin}"
        if key not in rates:
            return None
        return rates[key][0]

    def out_nets(name):
        master = instances[name]["master"]
        return [net for pin, nets in instances[name]["pins"].items()
                if directions[master].get(pin.split("[")[0], directions[master].get(pin)) == "output"
                for net in nets]

    # Clock network
    tree_buffers, clock_gates = set(), set()
    gate_of_net = {}
    frontier = [(port, "ungated " + port) for port in CLOCK_PORTS]
    seen_nets = set()
    while frontier:
        net, gate = frontier.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        gate_of_net[net] = gate
        for name, pin in loads.get(net, []):
            master = instances[name]["master"]
            if REPEATER.match(master):
                tree_buffers.add(name)
                frontier.extend((out, gate) for out in out_nets(name))
            elif GATE.match(master) and pin == "CLK":
                clock_gates.add(name)
                label = REGION_COPY.sub("", name)
                frontier.extend((out, label) for out in out_nets(name))

    # Hold padding kinds
    def hold_kind(name):
        stack, visited = [name], set()
        while stack:
            current = stack.pop()
            for net in out_nets(current):
                for load, pin in loads.get(net, []):
                    master = instances[load]["master"]
                    if master.startswith("fakeram"):
                        return "macro pins"
                    if REPEATER.match(master):
                        if load not in visited:
                            visited.add(load)
                            stack.append(load)
                        continue
                    if pin == "SI":
                        return "scan inputs"
                    if REGISTER.match(master) or GATE.match(master):
                        return "port inputs" if from_port(name) else "register stages"
                    return "logic"
                if net in CLOCK_PORTS or not loads.get(net):
                    return "port outputs"
        return "logic"

    def from_port(name):
        current = name
        for _ in range(30):
            inputs = [nets[0] for pin, nets in instances[current]["pins"].items()
                      if directions[instances[current]["master"]].get(pin) == "input" and nets]
            if not inputs:
                return False
            net = inputs[0]
            sources = drivers.get(net, [])
            if not sources:
                return True
            current = sources[0][0]
            if not REPEATER.match(instances[current]["master"]):
                return False
        return False

    # Bank buses
    banks = [name for name, data in instances.items() if data["master"] == "fakeram7_256x256"]
    if len(banks) != 16:
        fail(f"{len(banks)} context banks in the netlist, not 16")

    def cone(start_nets, forward):
        found, stack = set(), list(start_nets)
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            neighbours = loads.get(net, []) if forward else drivers.get(net, [])
            for name, _ in neighbours:
                master = instances[name]["master"]
                if REGISTER.match(master) or GATE.match(master) or master.startswith("fakeram"):
                    continue
                if name in found:
                    continue
                found.add(name)
                if forward:
                    stack.extend(out_nets(name))
                else:
                    stack.extend(net for pin, nets in instances[name]["pins"].items()
                                 if directions[master].get(pin) == "input" for net in nets)
        return found

    def bank_nets(pin_name):
        return [net for bank in banks for pin, nets in instances[bank]["pins"].items()
                if pin.split("[")[0] == pin_name for net in nets]

    read_bus = cone(bank_nets("rd_out"), forward=True)
    write_bus = cone(bank_nets("wd_in"), forward=False) - read_bus
    control_bus = cone(bank_nets("addr_in") + bank_nets("ce_in") + bank_nets("we_in"), forward=False) \
        - read_bus - write_bus

    # Unit of combinational cells: the unit that most of their endpoints lie in
    unit_memo = {}

    def endpoint_unit(name, depth=0):
        if name in unit_memo:
            return unit_memo[name]
        master = instances[name]["master"]
        if REGISTER.match(master) or GATE.match(master) or master.startswith("fakeram"):
            unit_memo[name] = unit_of(name)
            return unit_memo[name]
        if not name.startswith("_") and "." in name:
            unit_memo[name] = unit_of(name)
            return unit_memo[name]
        unit_memo[name] = None
        if depth > 400:
            return None
        votes = collections.Counter()
        for net in out_nets(name):
            if not loads.get(net):
                votes["ports"] += 1
            for load, _ in loads.get(net, []):
                unit = endpoint_unit(load, depth + 1)
                if unit:
                    votes[unit] += 1
        unit_memo[name] = votes.most_common(1)[0][0] if votes else None
        return unit_memo[name]

    sys.setrecursionlimit(20000)

    # Register clock pins: internal power against clock and output rates
    registers = [name for name in power if REGISTER.match(power[name]["cell"])]
    fits = {}
    by_master = collections.defaultdict(list)
    for name in registers:
        by_master[power[name]["cell"]].append(name)
    for master, names in by_master.items():
        rows, targets = [], []
        for name in names:
            clock = rate(name, "CLK")
            output = rate(name, "QN") if rate(name, "QN") is not None else rate(name, "Q")
            data = rate(name, "D")
            if clock is None or output is None or data is None:
                fail(f"register {name} has no activity on CLK, D or its output")
            rows.append([clock, output, data])
            targets.append(power[name]["internal"])
        matrix = numpy.array(rows)
        solution, *_ = numpy.linalg.lstsq(matrix, numpy.array(targets), rcond=None)
        if len(names) < 20 or solution[0] <= 0:
            # Too few for a fit: the clock pin takes what the other registers' fit gives
            solution = None
        fits[master] = solution
    pooled_rows, pooled_targets = [], []
    for name in registers:
        pooled_rows.append([rate(name, "CLK"), rate(name, "QN") or rate(name, "Q") or 0.0, rate(name, "D")])
        pooled_targets.append(power[name]["internal"])
    pooled, *_ = numpy.linalg.lstsq(numpy.array(pooled_rows), numpy.array(pooled_targets), rcond=None)
    for master in fits:
        if fits[master] is None:
            fits[master] = pooled

    # Roles
    table = []
    role_power = collections.defaultdict(lambda: numpy.zeros(4))
    role_count = collections.Counter()
    unit_power = collections.defaultdict(lambda: collections.defaultdict(float))
    gate_clock = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    group_clock = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    unclassified = []
    hold_counts = collections.Counter()
    for name, figures_of in power.items():
        master = figures_of["cell"]
        values = numpy.array([figures_of["internal"], figures_of["switching"], figures_of["leakage"],
                              figures_of["total"]])
        unit = ""
        if master.startswith("fakeram"):
            role = "macros"
            unit = unit_of(name)
        elif PHYSICAL.match(master) or name.startswith("spare_"):
            role = "spare cells" if name.startswith("spare_") else "fill, taps and ties"
        elif name in tree_buffers:
            role = "clock tree buffers"
        elif name in clock_gates:
            role = "clock gates"
            unit = unit_of(REGION_COPY.sub("", name))
        elif REGISTER.match(master):
            clock_net = instances[name]["pins"].get("CLK", [""])[0]
            gate = gate_of_net.get(clock_net)
            if gate is None:
                unclassified.append((name, master, "register clock from outside the clock network"))
                role = "unclassified"
            else:
                fit = fits[master]
                clock_part = min(fit[0] * rate(name, "CLK"), figures_of["internal"])
                clock_values = numpy.array([clock_part, 0.0, 0.0, clock_part])
                role_power["register clock pins"] += clock_values
                role_count["register clock pins"] += 1
                edges = rate(name, "CLK") / 2
                output = rate(name, "QN") if rate(name, "QN") is not None else rate(name, "Q")
                changes = output
                # The leaf driver's power, shared over its clock loads, stops with the register's edges
                leaf = 0.0
                sources = drivers.get(clock_net, [])
                if sources and (sources[0][0] in tree_buffers or sources[0][0] in clock_gates):
                    leaf = power[sources[0][0]]["total"] / max(len(loads.get(clock_net, [])), 1)
                idle_share = max(edges - changes, 0.0) / edges if edges else 0.0
                group = re.sub(r"\[[0-9]+\](\$.*)?$", "", name)
                group_entry = group_clock[(gate, group)]
                group_entry[0] += 1
                group_entry[1] += clock_part
                group_entry[2] += idle_share * clock_part
                group_entry[3] += idle_share * leaf
                entry = gate_clock[gate]
                entry[0] += 1
                entry[1] += clock_part
                entry[2] += edges
                entry[3] += max(edges - changes, 0.0) * (clock_part / edges if edges else 0.0)
                values = values - clock_values
                role = "register data"
                unit = unit_of(name)
                table.append((name, master, "register clock pins", unit, gate, *clock_values))
        elif name.startswith("hold"):
            kind = hold_kind(name)
            hold_counts[kind] += 1
            role = f"hold padding, {kind}"
        elif name in read_bus:
            role = "bank read bus"
        elif name in write_bus:
            role = "bank write bus"
        elif name in control_bus:
            role = "bank address and control"
        elif name in instances:
            unit = endpoint_unit(name)
            if unit is None:
                unclassified.append((name, master, "no endpoint found"))
                role = "unclassified"
            else:
                role = "combinational logic"
        else:
            unclassified.append((name, master, "not in the netlist"))
            role = "unclassified"
        role_power[role] += values
        role_count[role] += 1
        if unit and role in ("combinational logic", "register data"):
            unit_power[role][unit] += values[3]
        table.append((name, master, role, unit, "", *values))

    # Macro clock edges against accesses
    macros = []
    for name in sorted(n for n in power if power[n]["cell"].startswith("fakeram")):
        clock = rate(name, "clk")
        enable = rates.get(f"{name}.ce_in")
        write = rates.get(f"{name}.we_in")
        if clock is None or enable is None or write is None:
            fail(f"macro {name} has no activity on clk, ce_in or we_in")
        macros.append({"name": name, "edges_per_cycle": clock / 2 / cycle_rate,
                       "enabled_per_cycle": enable[1], "write_duty": write[1],
                       "internal_mw": power[name]["internal"] * 1e3})

    # Leaf buffers of the trees: those that drive a register or macro clock pin
    leaf_buffers = [name for name in tree_buffers
                    if any(REGISTER.match(instances[load]["master"]) or instances[load]["master"].startswith("fakeram")
                           for net in out_nets(name) for load, _ in loads.get(net, []))]
    leaf_power = numpy.array([[power[name]["internal"], power[name]["switching"], power[name]["leakage"]]
                              for name in leaf_buffers if name in power]).sum(axis=0) * 1e3

    # Output
    with open(args.table, "w") as out:
        out.write("instance\tcell\trole\tunit\tclock\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for row in table:
            out.write("\t".join(str(field) for field in row) + "\n")

    listed_total = sum(values[3] for values in role_power.values()) * 1e3
    print("Power split of the sign-off run (mW)")
    for key, value in split.items():
        print(f"  {key:<26} {value:8.3f}")
    print()
    print(f"{'role':<34} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8}  (mW)")
    for role in sorted(role_power, key=lambda key: -role_power[key][3]):
        values = role_power[role] * 1e3
        print(f"{role:<34} {role_count[role]:>7} {values[0]:>9.3f} {values[1]:>9.3f} {values[2]:>8.3f} {values[3]:>8.3f}")
    print(f"{'listed total':<34} {sum(role_count.values()):>7} {'':>9} {'':>9} {'':>8} {listed_total:>8.3f}")
    print()
    print("Register clock pins by clock gate (mW; idle: edges on which the register keeps its value)")
    print(f"{'gate':<70} {'regs':>5} {'clock mW':>9} {'edges/cyc':>9} {'idle mW':>8}")
    for gate, (count, clock_part, edges, idle) in sorted(gate_clock.items(), key=lambda item: -item[1][3])[:40]:
        print(f"{gate:<70} {count:>5} {clock_part * 1e3:>9.3f} {edges / count / cycle_rate:>9.3f} {idle * 1e3:>8.3f}")
    print()
    print("Register groups with the most idle clock power (mW)")
    print("(idle: register clock pins on edges that change nothing; leaf: the leaf drivers' power on those edges)")
    print(f"{'register group':<64} {'gate':<40} {'bits':>5} {'clock':>7} {'idle':>7} {'leaf':>7}")
    for (gate, group), (count, clock_part, idle, leaf) in sorted(group_clock.items(), key=lambda item: -item[1][2])[:60]:
        print(f"{group:<64} {gate[-40:]:<40} {count:>5} {clock_part * 1e3:>7.3f} {idle * 1e3:>7.3f} {leaf * 1e3:>7.3f}")
    print()
    for role in ("combinational logic", "register data"):
        print(f"{role} by unit (mW)")
        for unit, value in sorted(unit_power[role].items(), key=lambda item: -item[1]):
            print(f"  {unit:<44} {value * 1e3:8.3f}")
        print()
    print("Macros: clock edges and enabled cycles per clk_core cycle")
    for macro in macros:
        print(f"  {macro['name']:<52} edges {macro['edges_per_cycle']:.4f}  enabled {macro['enabled_per_cycle']:.4f}"
              f"  write duty {macro['write_duty']:.4f}  internal {macro['internal_mw']:.3f} mW")
    print()
    print(f"Leaf buffers of the clock trees: {len(leaf_buffers)} of {len(tree_buffers)}, internal "
          f"{leaf_power[0]:.3f} mW, switching {leaf_power[1]:.3f} mW, leakage {leaf_power[2]:.3f} mW")
    print(f"Register fits (W per transition/s): " +
          ", ".join(f"{master} clock {fit[0]:.3e}" for master, fit in sorted(fits.items())))
    print(f"Unclassified instances: {len(unclassified)}")
    for name, master, reason in unclassified[:50]:
        print(f"  {name} {master}: {reason}")
    print(f"FIGURE profile_instances {len(power)}")
    print(f"FIGURE profile_unclassified {len(unclassified)}")

    summary = {
        "split_mw": split,
        "roles_mw": {role: list(values * 1e3) for role, values in role_power.items()},
        "role_cells": dict(role_count),
        "groups": [{"gate": gate, "group": group, "bits": entry[0], "clock_mw": entry[1] * 1e3,
                    "idle_mw": entry[2] * 1e3, "leaf_idle_mw": entry[3] * 1e3}
                   for (gate, group), entry in group_clock.items()],
        "gates": {gate: {"registers": entry[0], "clock_mw": entry[1] * 1e3,
                         "edges_per_cycle": entry[2] / entry[0] / cycle_rate, "idle_mw": entry[3] * 1e3}
                  for gate, entry in gate_clock.items()},
        "units_mw": {role: {unit: value * 1e3 for unit, value in units.items()}
                     for role, units in unit_power.items()},
        "macros": macros,
        "hold_cells": dict(hold_counts),
        "leaf_buffers": {"count": len(leaf_buffers), "tree_buffers": len(tree_buffers),
                         "internal_mw": leaf_power[0], "switching_mw": leaf_power[1], "leakage_mw": leaf_power[2]},
        "unclassified": len(unclassified),
        "listed_total_mw": listed_total,
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    if abs(listed_total + args.macro_mw - split["power_mw"]) > 0.005 * split["power_mw"]:
        fail(f"the listed instances and {args.macro_mw} mW of macros add up to "
             f"{listed_total + args.macro_mw:.2f} mW against {split['power_mw']:.2f} mW")
    print(f"PASS {len(power)} instances counted, {len(unclassified)} of them unclassified, "
          f"{listed_total:.2f} mW and {args.macro_mw} mW of macros")


if __name__ == "__main__":
    main()
