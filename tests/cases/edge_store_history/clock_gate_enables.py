# ------------------------------------------------------------------------------
# clock_gate_enables.py -- clock gate cells to register enables
# ------------------------------------------------------------------------------
# Loaded with 'plugin -i', run after flatten and before any opt pass.

from pyosys import libyosys as ys

GATE_TYPE = "\\ICGx1_ASAP7_75t_R"


def port(cell, name):
    return cell.getPort(ys.IdString(name))


def key(bit):
    if bit.wire is None:
        return None
    return (bit.wire.name.str(), bit.offset)


class BitMap:
    """Wire bits joined by the module's connections"""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
            self.join(left, right)

        # flatten leaves a buffer at every port of an instance
        for cell in module.cells_.values():
            if cell.type.str() in ("$buf", "$pos"):
                self.join(port(cell, "\\A"), port(cell, "\\Y"))

    def join(self, left, right):
        for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
            ka, kb = key(a), key(b)
            if ka is not None and kb is not None:
                self.parent[self.find(ka)] = self.find(kb)

    def find(self, k):
        while self.parent.get(k, k) != k:
            k = self.parent[k]
        return k

    def bits(self, signal):
        return [self.find(key(bit)) if key(bit) is not None else None for bit in signal.to_sigbit_vector()]


class ClockGateEnables(ys.Pass):
    def __init__(self):
        super().__init__("clock_gate_enables", "clock gate cells to register enables")

    def help(self):
        ys.log("\n    clock_gate_enables\n\n")
        ys.log("Clocks every register behind a clock gate cell from the gate's own clock and\n")
        ys.log("holds it where the gate's enable or test enable is low, then removes the gate.\n")

    def execute(self, args, design):
        for module in design.selected_whole_modules_warn():
            self.convert(module)

    def convert(self, module):
        bitmap = BitMap(module)

        # Gates by their gated clock bit
        gates = {}
        for cell in list(module.cells_.values()):
            if cell.type.str() != GATE_TYPE:
                continue
            enable = module.Or(ys.IdString("$clock_gate_enable$" + cell.name.str()),
                               port(cell, "\\ENA"), port(cell, "\\SE"))
            gated = bitmap.bits(port(cell, "\\GCLK"))[0]
            gates[gated] = (port(cell, "\\CLK"), enable, cell)

        # Every user of a gated clock must be a positive-edge register
        converted = 0
        for cell in list(module.cells_.values()):
            if cell.type.str() in (GATE_TYPE, "$buf", "$pos"):
                continue
            connections = cell.connections()
            for name, signal in [(name, connections[name]) for name in connections]:
                bits = bitmap.bits(signal)
                if not any(bit in gates for bit in bits):
                    continue
                if cell.type.str() not in ("$dff", "$dffe") or name.str() != "\\CLK":
                    raise RuntimeError("gated clock reaches %s port %s" % (cell.name.str(), name.str()))
                if cell.getParam(ys.IdString("\\CLK_POLARITY")).as_int() != 1:
                    raise RuntimeError("negative-edge register %s" % cell.name.str())
                clock, enable, _ = gates[bits[0]]
                hold = ys.IdString("$clock_gate_hold$" + cell.name.str())
                if cell.type.str() == "$dff":
                    data = module.Mux(hold, port(cell, "\\Q"), port(cell, "\\D"), enable)
                    cell.setPort(ys.IdString("\\D"), data)
                else:
                    own = port(cell, "\\EN")
                    if cell.getParam(ys.IdString("\\EN_POLARITY")).as_int() != 1:
                        own = module.Not(ys.IdString("$clock_gate_not$" + cell.name.str()), own)
                    both = module.And(hold, own, enable)
                    cell.setPort(ys.IdString("\\EN"), both)
                    cell.setParam(ys.IdString("\\EN_POLARITY"), ys.Const(1, 1))
                cell.setPort(ys.IdString("\\CLK"), clock)
                converted += 1

        for _, _, cell in gates.values():
            module.remove(cell)
        ys.log("%s: %d clock gates, %d registers now enabled\n" % (module.name.str(), len(gates), converted))
        if gates and converted == 0:
            raise RuntimeError("clock gates without registers")


clock_gate_enables_pass = ClockGateEnables()
