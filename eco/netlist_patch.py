# ------------------------------------------------------------------------------
# netlist_patch.py -- functional patch between two synthesized netlists
# ------------------------------------------------------------------------------
"""Finds the logic that the patched RTL changes and writes it as a patch for
the routed base database.

Both netlists come from the same synthesis script, which keeps register
names but restructures unchanged logic freely. Every net therefore gets a
structural key (its cell's function over its inputs' keys) and a signature
(its value under the same random values of ports, register, clock gate and
macro outputs in both netlists). A sink (register, clock gate or macro input,
output port) changes when its signature changes. The cone of a changed sink
is copied from the patched netlist down to the nets that the base already
has, found by key or by a signature with enough ones and zeros to be told
apart. The sign-off equivalence check proves the result.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

SIGNATURE_BITS = 1 << 15
SIGNATURE_MASK = (1 << SIGNATURE_BITS) - 1
SIGNATURE_MARGIN = 256

# Blocks of ones at densities 1/2, 1/2, 1/8, 7/8, 1/64, 63/64, 1/4 and 3/4
DENSITY_TERMS = [("and", 1), ("and", 1), ("and", 3), ("or", 3), ("and", 6), ("or", 6), ("and", 2), ("or", 2)]

sys.setrecursionlimit(100000)

# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|\d+'[bh][0-9a-fA-F]+|\d+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|[(){},.;:\[\]]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith("\\"):
            word = word[1:]
        yield word


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.ports = []
        self.directions = directions
        self.read(path)
        self.index()

    def read(self, path):
        words = list(tokens(open(path).read()))
        position = 0
        widths = {}

        def expand(name):
            if name in widths:
                high, low = widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]

        while position < len(words):
            word = words[position]
            if word in ("module", "endmodule"):
                while position < len(words) and words[position] != ";" and word == "module":
                    position += 1
                position += 1
                continue
            if word in ("input", "output", "wire"):
                position += 1
                width = None
                if words[position] == "[":
                    width = (int(words[position + 1]), int(words[position + 3]))
                    position += 5
                names = []
                while words[position] != ";":
                    if words[position] != ",":
                        names.append(words[position])
                    position += 1
                position += 1
                for name in names:
                    if width:
                        widths[name] = width
                    if word in ("input", "output"):
                        self.ports.append((word, name, width))
                    if word == "input":
                        self.inputs.extend(expand(name))
                    elif word == "output":
                        self.outputs.extend(expand(name))
                continue
            if word == "assign":
                raise SystemExit(f"{path}: assign statements are not expected")
            master, name = word, words[position + 1]
            position += 2
            if words[position] != "(":
                raise SystemExit(f"{path}: cannot read instance {name}")
            position += 1
            pins = {}
            while words[position] != ")":
                if words[position] == ",":
                    position += 1
                    continue
                if words[position] != ".":
                    raise SystemExit(f"{path}: cannot read pins of {name}")
                pin = words[position + 1]
                position += 3
                nets = []
                if words[position] == "{":
                    position += 1
                    while words[position] != "}":
                        if words[position] != ",":
                            nets.extend(expand(words[position]))
                        position += 1
                    position += 1
                elif words[position] != ")":
                    nets = expand(words[position])
                    position += 1
                position += 1
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
            position += 2
            self.cells[name] = (master, pins)

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for net in self.inputs:
            self.driver[net] = ("port", net)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def direction(self, master, pin):
        base_pin = pin.split("[")[0]
        try:
            return self.directions[master][base_pin]
        except KeyError:
            raise SystemExit(f"no direction for {master}/{pin} in the LEFs")


def read_directions(lef_paths):
    directions = defaultdict(dict)
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif fields[0] == "PIN" and macro:
                pin = fields[1].split("[")[0]
            elif fields[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = fields[1]
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
    return directions


def read_functions(liberty_paths):
    """Output functions of the combinational cells, as Python expressions."""
    functions = defaultdict(dict)
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        for line in opener(path, "rt"):
            match = re.match(r"\s*cell\s*\((\S+)\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\((\S+)\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"(.*)"', line)
            if match and cell and pin:
                expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions[function(cell)][pin] = compile(expression, cell, "eval")
    return functions


# ------------------------------------------------------------------------------
# Cell kinds
# ------------------------------------------------------------------------------

def function(master):
    """Cell function without threshold flavour and drive strength."""
    stem = re.sub(r"_ASAP7_75t_\w+$", "", master)
    return re.sub(r"x(p\d+|\d+)(_[A-Za-z0-9]+)?$", "", stem)


def kind(master):
    stem = function(master)
    if stem.startswith(("DFF", "SDF")):
        return "register"
    if stem.startswith("ICG"):
        return "gate"
    if stem.startswith("fakeram"):
        return "macro"
    if stem in ("TIELO", "TIEHI"):
        return "tie"
    return "logic"


# ------------------------------------------------------------------------------
# Structural keys
# ------------------------------------------------------------------------------

class Keys:
    def __init__(self, netlist, alias=None):
        self.netlist = netlist
        self.alias = alias or {}
        self.memo = {}
        self.table = {}

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.memo[current] = ("undriven", current)
                stack.pop()
                continue
            if driver[0] == "port":
                self.memo[current] = ("port", current)
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.netlist.cells[name]
            cell_kind = kind(master)
            if cell_kind == "register":
                self.memo[current] = ("register", self.alias.get(name, name), pin)
            elif cell_kind in ("gate", "macro"):
                self.memo[current] = (cell_kind, name, pin)
            elif cell_kind == "tie":
                self.memo[current] = ("const", function(master))
            else:
                inputs = sorted((p, n) for p, n in pins.items()
                                if self.netlist.direction(master, p) != "OUTPUT")
                missing = [n for _, n in inputs if n not in self.memo]
                if missing:
                    stack.extend(missing)
                    continue
                key = (function(master), pin, tuple((p, self.memo[n]) for p, n in inputs))
                self.memo[current] = ("logic", hash(key), key)
            stack.pop()
        return self.memo[net]

    def short(self, net):
        key = self.of(net)
        return key[:2] if key[0] == "logic" else key


class Signatures:
    """Signature and support (the set of leaves, as bits of an integer) of each net."""

    leaves = {}

    def __init__(self, netlist, functions, alias=None):
        self.netlist = netlist
        self.functions = functions
        self.alias = alias or {}
        self.memo = {}
        self.support = {}

    @classmethod
    def leaf_bit(cls, identity):
        return 1 << cls.leaves.setdefault(identity, len(cls.leaves))

    @staticmethod
    def leaf(*identity):
        """Random bits in blocks of different densities, so that wide ANDs,
        ORs and equalities change value in some of the patterns."""
        seed = hashlib.blake2b(repr(identity).encode(), digest_size=8).digest()
        source = random.Random(seed)
        block = SIGNATURE_BITS // len(DENSITY_TERMS)
        value = 0
        for index, (operation, terms) in enumerate(DENSITY_TERMS):
            bits = source.getrandbits(block)
            for _ in range(terms - 1):
                word = source.getrandbits(block)
                bits = (bits & word) if operation == "and" else (bits | word)
            value |= bits << (index * block)
        return value

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            support = 0
            if driver is None:
                identity = ("undriven", current)
            elif driver[0] == "port":
                identity = ("port", current)
            else:
                name, pin = driver
                master, pins = self.netlist.cells[name]
                cell_kind = kind(master)
                if cell_kind == "register":
                    identity = ("register", self.alias.get(name, name), pin)
                elif cell_kind in ("gate", "macro"):
                    identity = (cell_kind, name, pin)
                elif cell_kind == "tie":
                    identity = None
                    value = 0 if function(master) == "TIELO" else SIGNATURE_MASK
                else:
                    identity = None
                    inputs = {p: n for p, n in pins.items() if self.netlist.direction(master, p) != "OUTPUT"}
                    missing = [n for n in inputs.values() if n not in self.memo]
                    if missing:
                        stack.extend(missing)
                        continue
                    expression = self.functions[function(master)][pin]
                    values = {p: self.memo[n] for p, n in inputs.items()}
                    value = eval(expression, {}, values) & SIGNATURE_MASK
                    for input_net in inputs.values():
                        support |= self.support[input_net]
            if identity is not None:
                value = self.leaf(*identity)
                support = self.leaf_bit(identity)
            self.memo[current] = value
            self.support[current] = support
            stack.pop()
        return self.memo[net]

    def of_support(self, net):
        self.of(net)
        return self.support[net]


def distinct(signature):
    ones = bin(signature).count("1")
    return min(ones, SIGNATURE_BITS - ones) >= SIGNATURE_MARGIN


def sink_pins(netlist):
    """Inputs of registers, clock gates and macros, and output ports."""
    sinks = {}
    for name, (master, pins) in netlist.cells.items():
        if kind(master) in ("register", "gate", "macro"):
            for pin, net in pins.items():
                if netlist.direction(master, pin) != "OUTPUT":
                    sinks[(name, pin)] = net
    for port in netlist.outputs:
        sinks[("port", port)] = port
    return sinks


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

def build_patch(base, patched, functions, prefix):
    base_keys = Keys(base)
    base_signatures = Signatures(base, functions)
    base_sinks = sink_pins(base)
    base_by_key = {}
    base_by_signature = {}
    for net in base.driver:
        base_by_key.setdefault(base_keys.short(net), net)
        signature = base_signatures.of(net)
        if distinct(signature):
            base_by_signature.setdefault((signature, base_signatures.of_support(net)), net)

    # A new register with the clock and next state of a base register is
    # that register, under another name that synthesis chose
    base_registers = {n for n, (m, _) in base.cells.items() if kind(m) == "register"}
    new_registers = [n for n, (m, _) in patched.cells.items()
                     if kind(m) == "register" and n not in base_registers]
    by_state = {}
    for name in sorted(base_registers):
        pins = base.cells[name][1]
        state = (base_signatures.of(pins["D"]), base_keys.short(pins["CLK"]))
        if distinct(state[0]):
            by_state.setdefault(state, name)
    alias = {}
    for _ in range(4):
        patched_signatures = Signatures(patched, functions, alias)
        patched_keys = Keys(patched, alias)
        found = False
        for name in new_registers:
            if name in alias:
                continue
            pins = patched.cells[name][1]
            state = (patched_signatures.of(pins["D"]), patched_keys.short(pins["CLK"]))
            if state in by_state and by_state[state] not in patched.cells:
                alias[name] = by_state[state]
                found = True
        if not found:
            break
    patched_signatures = Signatures(patched, functions, alias)
    patched_keys = Keys(patched, alias)

    def same(patched_net, base_net):
        if patched_keys.short(patched_net) == base_keys.short(base_net):
            return True
        signature = patched_signatures.of(patched_net)
        if signature != base_signatures.of(base_net):
            return False
        if patched_signatures.of_support(patched_net) != base_signatures.of_support(base_net):
            return False
        return distinct(signature)

    new_cells = {}
    new_nets = set()
    signal_of = {}

    def base_signal(base_net):
        driver = base.driver[base_net]
        return ("port", driver[1]) if driver[0] == "port" else ("pin", driver[0], driver[1])

    def signal(net):
        """The base signal equal to a patched net, or the copied logic that drives it."""
        if net in signal_of:
            return signal_of[net]
        key = patched_keys.short(net)
        signature = patched_signatures.of(net)
        if key[0] == "port":
            result = ("port", net)
        elif key[0] == "const":
            result = ("const", "0" if key[1] == "TIELO" else "1")
        elif key[0] in ("register", "gate", "macro"):
            result = ("pin", key[1], key[2])
        elif key in base_by_key:
            result = base_signal(base_by_key[key])
        elif distinct(signature) and (signature, patched_signatures.of_support(net)) in base_by_signature:
            result = base_signal(base_by_signature[(signature, patched_signatures.of_support(net))])
        else:
            name, pin = patched.driver[net]
            master, pins = patched.cells[name]
            copy = f"{prefix}{name.strip('_')}"
            connections = {}
            for cell_pin, cell_net in pins.items():
                if patched.direction(master, cell_pin) == "OUTPUT":
                    new_net = f"{prefix}{cell_net.strip('_')}"
                    new_nets.add(new_net)
                    connections[cell_pin] = ("net", new_net)
                    signal_of[cell_net] = ("net", new_net)
            new_cells[copy] = (master, connections)
            result = connections[pin]
            for cell_pin, cell_net in pins.items():
                if patched.direction(master, cell_pin) != "OUTPUT":
                    connections[cell_pin] = signal(cell_net)
            return result
        signal_of[net] = result
        return result

    rewire = []
    for (name, pin), net in sorted(sink_pins(patched).items()):
        if name in alias:
            continue
        if name != "port" and name not in base.cells:
            master = patched.cells[name][0]
            if kind(master) != "register":
                raise SystemExit(f"new {kind(master)} {name} is not handled")
            continue
        old_net = base_sinks.get((name, pin))
        if old_net is not None and same(net, old_net):
            continue
        rewire.append((name, pin, signal(net)))

    added_registers = []
    for name in new_registers:
        if name in alias:
            continue
        master, pins = patched.cells[name]
        connections = {}
        for pin, net in pins.items():
            if patched.direction(master, pin) == "OUTPUT":
                connections[pin] = ("net", f"{prefix}{name}_{pin}")
                new_nets.add(f"{prefix}{name}_{pin}")
        for pin, net in pins.items():
            if patched.direction(master, pin) != "OUTPUT":
                connections[pin] = signal(net)
        added_registers.append((name, master, connections))

    # Copied logic reads the new registers through their own nets
    register_nets = {}
    for name, master, connections in added_registers:
        for pin, value in connections.items():
            if value[0] == "net":
                register_nets[(name, pin)] = value[1]

    def settle(value):
        if value[0] == "pin" and (value[1], value[2]) in register_nets:
            return ("net", register_nets[(value[1], value[2])])
        return value

    new_cells = {n: (m, {p: settle(v) for p, v in c.items()}) for n, (m, c) in new_cells.items()}
    rewire = [(n, p, settle(v)) for n, p, v in rewire]
    added_registers = [(n, m, {p: settle(v) for p, v in c.items()}) for n, m, c in added_registers]

    removed_registers = sorted(base_registers - set(patched.cells) - set(alias.values()))
    return new_cells, sorted(new_nets), rewire, added_registers, removed_registers, alias


def tcl_value(value):
    return "{" + " ".join(value) + "}"


def write_patch(path, new_cells, new_nets, rewire, added_registers, removed_registers, alias, summary):
    with open(path, "w") as out:
        out.write("# Written by eco/netlist_patch.py from the base and patched netlists\n")
        for line in summary:
            out.write(f"# {line}\n")
        out.write("\nset eco_nets {\n")
        for net in new_nets:
            out.write(f"    {{{net}}}\n")
        out.write("}\n\nset eco_cells {\n")
        for name, (master, connections) in sorted(new_cells.items()):
            pins = " ".join(f"{pin} {tcl_value(value)}" for pin, value in sorted(connections.items()))
            out.write(f"    {{{{{name}}} {master} {{{pins}}}}}\n")
        out.write("}\n\nset eco_registers {\n")
        for name, master, connections in added_registers:
            pins = " ".join(f"{pin} {tcl_value(value)}" for pin, value in sorted(connections.items()))
            out.write(f"    {{{{{name}}} {master} {{{pins}}}}}\n")
        out.write("}\n\nset eco_rewire {\n")
        for name, pin, value in rewire:
            out.write(f"    {{{{{name}}} {{{pin}}} {tcl_value(value)}}}\n")
        out.write("}\n\nset eco_removed_registers {\n")
        for name in removed_registers:
            out.write(f"    {{{name}}}\n")
        out.write("}\n\nset eco_register_aliases {\n")
        for new, old in sorted(alias.items()):
            out.write(f"    {{{{{new}}} {{{old}}}}}\n")
        out.write("}\n")


def escaped(name, port_bits=()):
    if name in port_bits:
        return name
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def write_patched_base(path, base, new_cells, rewire, added_registers):
    """The base netlist with the patch applied, for a proof before layout."""
    cells = {name: (master, dict(pins)) for name, (master, pins) in base.cells.items()}
    tie_nets = {"0": "eco_const_0", "1": "eco_const_1"}

    def net_of(value):
        if value[0] == "net":
            return value[1]
        if value[0] == "port":
            return value[1]
        if value[0] == "const":
            return tie_nets[value[1]]
        return cells[value[1]][1][value[2]]

    outputs = {}
    for name, pin, value in rewire:
        if name == "port":
            outputs[pin] = value
        else:
            cells[name][1][pin] = ("value", value)
    for name, (master, connections) in new_cells.items():
        cells[name] = (master, {pin: ("value", value) for pin, value in connections.items()})
    for name, master, connections in added_registers:
        cells[name] = (master, {pin: ("value", value) for pin, value in connections.items()})
    cells["eco_tie_0"] = ("TIELOx1_ASAP7_75t_R", {"L": "eco_const_0"})
    cells["eco_tie_1"] = ("TIEHIx1_ASAP7_75t_R", {"H": "eco_const_1"})

    port_bits = set(base.inputs + base.outputs)
    nets = set()
    lines = []
    for name, (master, pins) in cells.items():
        connections = {}
        for pin, net in pins.items():
            if isinstance(net, tuple):
                net = net_of(net[1])
            nets.add(net)
            connections[pin] = escaped(net, port_bits)
        grouped = defaultdict(dict)
        for pin, net in connections.items():
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if match:
                grouped[match.group(1)][int(match.group(2))] = net
            else:
                grouped[pin] = net
        text = []
        for pin, net in grouped.items():
            if isinstance(net, dict):
                bits = [net[bit] for bit in sorted(net, reverse=True)]
                net = "{ " + ", ".join(bits) + " }"
            text.append(f".{pin}({net})")
        lines.append(f"  {master} {escaped(name)} ({', '.join(text)});")
    with open(path, "w") as out:
        out.write(f"module saida_pdet({', '.join(name for _, name, _ in base.ports)});\n")
        for direction, name, width in base.ports:
            bits = f"[{width[0]}:{width[1]}] " if width else ""
            out.write(f"  {direction} {bits}{name};\n")
        for net in sorted(nets - port_bits):
            out.write(f"  wire {escaped(net)};\n")
        out.write("\n".join(lines) + "\n")
        for port, value in outputs.items():
            out.write(f"  assign {escaped(port, port_bits)} = {escaped(net_of(value), port_bits)};\n")
        out.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--netlist", help="also write the base netlist with the patch applied")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    base = Netlist(args.base, directions)
    patched = Netlist(args.patched, directions)
    new_cells, new_nets, rewire, added, removed, alias = build_patch(base, patched, functions, args.prefix)

    kinds = defaultdict(int)
    for master, _ in new_cells.values():
        kinds[function(master)] += 1
    summary = [
        f"base netlist     {args.base}: {len(base.cells)} cells",
        f"patched netlist  {args.patched}: {len(patched.cells)} cells",
        f"copied logic     {len(new_cells)} cells",
        f"new registers    {len(added)}",
        f"patch cells      {len(new_cells) + len(added)}",
        f"rewired inputs   {len(rewire)}",
        f"removed registers {len(removed)}",
        f"register aliases {len(alias)}",
    ]
    write_patch(args.out, new_cells, new_nets, rewire, added, removed, alias, summary)
    if args.netlist:
        write_patched_base(args.netlist, base, new_cells, rewire, added)
    for line in summary:
        print(line)
    print("FIGURE patch_cells", len(new_cells) + len(added))


if __name__ == "__main__":
    main()
