# ------------------------------------------------------------------------------
# metal_patch.py -- gate-level patch of the counter restart onto spares
# ------------------------------------------------------------------------------
"""Maps the release 1.4 change onto the routed release 1.3 netlist, using only
spare cells and new connections.

Each counter register is reset synchronously, so its next state is zero
whenever the reset is active, whatever its other inputs. Every reset pin in
the counters' next-state cones (cells that feed nothing else) therefore moves
to a reset that is also active at a status request, which restarts the
counters. Bit 0 then takes the event of the snapshot edge through an AO22.
The drop register's input moves from the report queue's drop register to
that register's own input, so a drop is taken one edge earlier.
"""

import argparse
import copy
import math
import re
import sys
from collections import defaultdict

sys.path.insert(0, "eco")
from netlist_patch import Netlist, Signatures, SIGNATURE_MASK, function, read_directions, read_functions  # noqa: E402

BUFFERS = ("BUF", "INV")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Placement of cells and spare groups
# ------------------------------------------------------------------------------

def read_places(def_path):
    places = {}
    units = 1000
    text = open(def_path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def read_wire_layers(def_path):
    layers = {}
    text = open(def_path).read()
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)", statement)
        if match:
            layers[match.group(1).replace("\\", "")] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", statement))
    return layers


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


class Spares:
    """Unused spares by group and role, taken nearest first."""

    def __init__(self, netlist, places):
        self.cells = {}
        self.groups = defaultdict(list)
        for name, (master, pins) in netlist.cells.items():
            match = re.fullmatch(r"spare_(\d+)_([a-z]+\d*)", name)
            if match and name in places:
                self.cells[name] = (int(match.group(1)), match.group(2), master)
                self.groups[int(match.group(1))].append(name)
        if not self.cells:
            fail("the netlist has no spare cells")
        self.places = places
        self.used = []

    def center(self, group):
        points = [self.places[name][1:] for name in self.groups[group]]
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def take(self, role_pattern, near, reason):
        choices = []
        for name, (group, role, master) in self.cells.items():
            if name in self.used or not re.fullmatch(role_pattern, role):
                continue
            choices.append((distance(self.places[name][1:], near), name))
        if not choices:
            fail(f"no spare left for {role_pattern} ({reason})")
        gap, name = min(choices)
        self.used.append(name)
        return name, gap


# ------------------------------------------------------------------------------
# Netlist helpers
# ------------------------------------------------------------------------------

def register(netlist, pattern):
    names = [name for name in netlist.cells if re.match(pattern, name)]
    if len(names) != 1:
        fail(f"{len(names)} registers match {pattern}")
    return names[0]


def output_net(netlist, name):
    master, pins = netlist.cells[name]
    outputs = [net for pin, net in pins.items() if netlist.direction(master, pin) == "OUTPUT"]
    return outputs[0]


def positive_net(netlist, register_name):
    """A net carrying the register's state, from an inverter on its QN."""
    state_n = netlist.cells[register_name][1]["QN"]
    for load, pin in netlist.loads[state_n]:
        if netlist.cells[load][0].startswith("INV"):
            return output_net(netlist, load), state_n
    fail(f"{register_name} has no inverter on QN")


def state_nets(netlist, register_name):
    """Nets that carry the register's state through buffers and inverters,
    with 1 for the true state and 0 for its complement, which QN carries."""
    start = netlist.cells[register_name][1]["QN"]
    return dict(reset_tree(netlist, start))


def reset_tree(netlist, root):
    """Nets reached from the reset root through buffers and inverters, with
    their polarity against the root."""
    polarity = {root: 0}
    order = [root]
    for net in order:
        for load, pin in netlist.loads[net]:
            master = netlist.cells[load][0]
            if master.startswith(BUFFERS):
                output = output_net(netlist, load)
                polarity[output] = polarity[net] ^ master.startswith("INV")
                order.append(output)
    return polarity


def next_state_cone(netlist, registers, stops):
    cone = set()
    stack = [netlist.cells[name][1]["D"] for name in registers]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net in stops:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        master, pins = netlist.cells[driver[0]]
        if function(master).startswith(("SDF", "DFF", "ICG", "fakeram", "TIE")):
            continue
        cone.add(driver[0])
        stack.extend(net for pin, net in pins.items() if pin != driver[1])
    return cone


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--counters", required=True, help="regex of the counter registers")
    parser.add_argument("--events", nargs="+", required=True, help="COUNTER=EVENT_REGISTER pairs")
    parser.add_argument("--request", required=True, help="regex of the status request register")
    parser.add_argument("--reset-driver", required=True, help="cell that drives the synchronized core reset")
    parser.add_argument("--drop-sink", required=True, help="regex of the register that takes the drop")
    parser.add_argument("--drop-source", required=True, help="regex of the drop register it skips")
    parser.add_argument("--prefix", default="metal_")
    parser.add_argument("--kept-layers", nargs="+", default=["M6", "M7"])
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--netlist-out", required=True)
    parser.add_argument("--spares-out", required=True)
    parser.add_argument("--nets-out", required=True, help="the new nets, one a line")
    parser.add_argument("--rule-out", required=True,
                        help="the release 1.3 netlist with the release 1.4 register rule written in")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, read_directions(arguments.lef))
    functions = read_functions(arguments.liberty)
    places = read_places(arguments.def_path)
    wire_layers = read_wire_layers(arguments.def_path)

    # A net with wires on the kept layers would lose them when it is routed
    # again, so the patch takes its signals from nets below them.
    kept = set(arguments.kept_layers)

    def low(net):
        return not (wire_layers.get(net, set()) & kept)
    spares = Spares(netlist, places)

    def place(name):
        return places[name][1:]

    # Registers and signals
    counters = sorted(name for name in netlist.cells if re.match(arguments.counters, name))
    if len(counters) != 64:
        fail(f"{len(counters)} counter registers, not 64")
    events = {}
    for pair in arguments.events:
        counter, event = pair.split("=")
        events[counter] = register(netlist, event)
    request = register(netlist, arguments.request)
    request_n = netlist.cells[request][1]["QN"]
    if arguments.reset_driver not in netlist.cells:
        fail(f"no reset driver {arguments.reset_driver}")
    root = output_net(netlist, arguments.reset_driver)
    polarity = reset_tree(netlist, root)

    # Active level of the root: the level at which every counter's next state
    # is zero under random other inputs
    active = None
    for level in (0, 1):
        signatures = Signatures(netlist, functions)
        signatures.memo[root] = SIGNATURE_MASK if level else 0
        signatures.support[root] = 0
        if all(signatures.of(netlist.cells[name][1]["D"]) == 0 for name in counters):
            active = level
    if active is None:
        fail("no level of the reset root clears every counter")
    reset_nets = {net: polarity[net] ^ active for net in polarity}  # 1: active-high reset

    # Reset pins of the cones
    cone = next_state_cone(netlist, counters, set(polarity))
    sinks = {(name, "D") for name in counters}
    exclusive = set(cone)
    changed = True
    while changed:
        changed = False
        for name in list(exclusive):
            for load in netlist.loads[output_net(netlist, name)]:
                if load[0] not in exclusive and load not in sinks:
                    exclusive.discard(name)
                    changed = True
                    break
    reset_pins = []
    for name in sorted(cone):
        master, pins = netlist.cells[name]
        for pin, net in sorted(pins.items()):
            if net in reset_nets and netlist.direction(master, pin) != "OUTPUT":
                if name not in exclusive:
                    fail(f"reset pin {name}/{pin} is on a cell that also feeds other logic")
                reset_pins.append((name, pin, net))

    # New nets and spares
    prefix = arguments.prefix
    run_net = prefix + "run_n"              # neither reset nor request
    restart_net = prefix + "restart"        # reset or request
    restart_n_net = prefix + "restart_n"
    load_net = prefix + "load"              # request without reset
    moves = []
    notes = []

    def nearest_reset(level, near):
        candidates = [(distance(place(netlist.driver[net][0]), near), net)
                      for net, value in reset_nets.items()
                      if value == level and low(net) and netlist.driver[net][0] in places]
        if not candidates:
            fail(f"no reset net of level {level} below the kept layers")
        return min(candidates)[1]

    new_nets = []

    def state_net(register_name, near, label):
        """The register's true state from a net below the kept layers, through
        a spare inverter where only its complement is there."""
        nets = state_nets(netlist, register_name)
        true_nets = [net for net, value in nets.items() if value == 1 and low(net)]
        if true_nets:
            return min(true_nets, key=lambda net: distance(place(netlist.driver[net][0]), near))
        false_nets = [net for net, value in nets.items() if value == 0 and low(net)]
        if not false_nets:
            fail(f"{register_name}: no net of its state below the kept layers")
        source = min(false_nets, key=lambda net: distance(place(netlist.driver[net][0]), near))
        net = f"{prefix}{label}"
        new_nets.append(net)
        use("inv[01]", near, {"A": source, "Y": net}, f"{label} from {source}")
        return net

    def use(role, near, connections, reason):
        name, gap = spares.take(role, near, reason)
        group, role_name, master = spares.cells[name]
        for pin, net in connections.items():
            old = netlist.cells[name][1].get(pin)
            moves.append((name, pin, old, net))
        notes.append((name, master, group, gap, reason))
        return name

    counter_places = [place(name) for name in counters]
    center = (sum(x for x, _ in counter_places) / 64, sum(y for _, y in counter_places) / 64)
    active_pins = [pin for pin in reset_pins if reset_nets[pin[2]] == 1]
    inactive_pins = [pin for pin in reset_pins if reset_nets[pin[2]] == 0]

    new_nets += [run_net, restart_net, restart_n_net, load_net]
    reset_high = nearest_reset(1, center)
    request_net = state_net(request, center, "request")
    use("nor\\d", center, {"A": reset_high, "B": request_net, "Y": run_net}, "run = ~(reset | request)")
    use("buf1", center, {"A": run_net, "Y": restart_n_net}, f"drives the {len(inactive_pins)} active-low reset pins")
    use("inv2", center, {"A": run_net, "Y": restart_net}, f"drives the {len(active_pins)} active-high reset pins")
    use("nor\\d", place(request), {"A": request_n, "B": reset_high, "Y": load_net}, "load = request & ~reset")

    for name, pin, net in reset_pins:
        moves.append((name, pin, net, restart_net if reset_nets[net] else restart_n_net))

    # Bit 0 takes the event at the snapshot edge
    for counter, event in sorted(events.items()):
        bit = register(netlist, re.escape(f"{counter}[0]") + r"\$")
        old_next = netlist.cells[bit][1]["D"]
        new_next = f"{prefix}{counter.split('.')[-1]}_next0"
        new_nets.append(new_next)
        mux = use("ao\\d", place(bit), {"A1": old_next, "Y": new_next}, f"{counter}[0] takes the event at the restart")
        event_net = state_net(event, place(mux), f"{counter.split('.')[-1].replace('_count', '')}_event")
        for pin, net in (("B1", event_net), ("B2", load_net)):
            moves.append((mux, pin, netlist.cells[mux][1].get(pin), net))
        moves.append((bit, "D", old_next, new_next))

    # The drop skips one register
    sink = register(netlist, arguments.drop_sink)
    source = register(netlist, arguments.drop_source)
    moves.append((sink, "D", netlist.cells[sink][1]["D"], netlist.cells[source][1]["D"]))

    # Patched netlist in memory, and its check against the intended function
    original = copy.deepcopy(netlist)
    for name, pin, old, new in moves:
        netlist.cells[name][1][pin] = new
    netlist.index()
    before = Signatures(original, functions)
    after = Signatures(netlist, functions)
    reset_value = before.of(reset_high)
    request_value = before.of(request_net)
    for name in counters:
        counter = name.split("[")[0]
        old = before.of(original.cells[name][1]["D"])
        new = after.of(netlist.cells[name][1]["D"])
        if name.startswith(tuple(f"{c}[0]" for c in events)):
            event_value = before.of(positive_net(original, events[counter])[0])
            restart = event_value
        else:
            restart = 0
        expected = (~reset_value & ((request_value & restart) | (~request_value & old))) & SIGNATURE_MASK
        if new != expected:
            fail(f"{name}: the patched next state is not the restart function")
    drop_expected = before.of(original.cells[source][1]["D"])
    if after.of(netlist.cells[sink][1]["D"]) != drop_expected:
        fail(f"{sink}: the moved input is not the drop")
    print(f"FIGURE metal_patch_checked {len(counters) + 1} next-state functions on {SIGNATURE_MASK.bit_length()} patterns")

    # Outputs
    with open(arguments.tcl, "w") as stream:
        stream.write("# Generated by metal/metal_patch.py from the release 1.3 netlist\n")
        stream.write("set metal_new_nets {\n")
        for net in new_nets:
            stream.write(f"    {{{net}}}\n")
        stream.write("}\n\nset metal_moves {\n")
        for name, pin, old, new in moves:
            stream.write(f"    {{{{{name}}} {pin} {{{old or ''}}} {{{new}}}}}\n")
        stream.write("}\n")
    with open(arguments.spares_out, "w") as stream:
        stream.write("# Spares used by the release 1.4 fix, generated by metal/metal_patch.py\n")
        for name in spares.used:
            stream.write(name + "\n")
    write_rule_netlist(arguments.netlist, arguments.rule_out, original, counters, events, request, root, active,
                       sink, source)
    with open(arguments.nets_out, "w") as stream:
        stream.write("".join(net + "\n" for net in new_nets))
    write_netlist(arguments.netlist, arguments.netlist_out, moves, new_nets)

    # Summary
    print(f"FIGURE metal_reset_pins_moved {len(reset_pins)} ({len(inactive_pins)} active-low, {len(active_pins)} active-high)")
    print(f"FIGURE metal_pins_moved {len(moves)}")
    print(f"FIGURE metal_spares_used {len(spares.used)}")
    changed_nets = sorted({old for _, _, old, _ in moves if old} | {new for _, _, _, new in moves})
    print(f"FIGURE metal_nets_changed {len(changed_nets)}")
    print()
    print(f"{'spare':<22} {'cell':<22} {'group':>5} {'um':>6}  function")
    for name, master, group, gap, reason in notes:
        print(f"{name:<22} {master:<22} {group:>5} {gap:>6.1f}  {reason}")
    print()
    print("changed nets: " + " ".join(changed_nets))


def write_rule_netlist(source, target, netlist, counters, events, request, root, active, sink, source_register):
    """The unpatched netlist with each changed register's next state written
    as the release 1.4 RTL gives it, from the netlist's own signals."""
    def ref(net):
        return f"\\{net} " if re.search(r"[^A-Za-z0-9_]", net) else net

    reset = f"~{ref(root)}" if active == 0 else ref(root)
    request_state = f"~{ref(netlist.cells[request][1]['QN'])}"
    moves = []
    rules = []
    for index, name in enumerate(counters):
        counter = name.split("[")[0]
        old_next = netlist.cells[name][1]["D"]
        if name.startswith(f"{counter}[0]"):
            restart = f"~{ref(netlist.cells[events[counter]][1]['QN'])}"
        else:
            restart = "1'b0"
        net = f"rule_next_{index}"
        rules.append(f" assign {net} = ~({reset}) & (({request_state}) ? {restart} : {ref(old_next)});")
        moves.append((name, "D", old_next, net))
    drop_net = "rule_next_drop"
    rules.append(f" assign {drop_net} = {ref(netlist.cells[source_register][1]['D'])};")
    moves.append((sink, "D", netlist.cells[sink][1]["D"], drop_net))
    write_netlist(source, target, moves, [f"rule_next_{index}" for index in range(len(counters))] + [drop_net])
    text = open(target).read()
    end = text.rindex("endmodule")
    open(target, "w").write(text[:end] + "\n".join(rules) + "\n" + text[end:])


def write_netlist(source, target, moves, new_nets):
    text = open(source).read()
    by_instance = defaultdict(list)
    for name, pin, old, new in moves:
        by_instance[name].append((pin, new))
    for name, changes in by_instance.items():
        escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name + " "
        start = text.find(" " + escaped + " (")
        if start < 0:
            start = text.find(" " + escaped + "(")
        if start < 0:
            fail(f"instance {name} not found in {source}")
        end = text.index(";", start)
        block = text[start:end]
        for pin, new in changes:
            block, count = re.subn(r"\.%s\(\s*[^)]*\)" % re.escape(pin), f".{pin}({new})", block)
            if count == 0:
                block = block.rstrip()
                block = block[:-1] + f",\n    .{pin}({new}))" if block.endswith(")") else fail(f"{name}: cannot add {pin}")
            elif count != 1:
                fail(f"{name}/{pin} found {count} times")
        text = text[:start] + block + text[end:]
    header_end = text.index(";", text.index("module ")) + 1
    declarations = "".join(f"\n wire {net};" for net in new_nets)
    text = text[:header_end] + declarations + text[header_end:]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
