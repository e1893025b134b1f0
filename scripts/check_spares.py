#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_spares.py -- spare cell groups, their ties and their reach
# ------------------------------------------------------------------------------

import argparse
import math
import re
import sys

FAILURE_LINES = 200
UNCOVERED_LINES = 20


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

def parse_plan(arguments):
    roles = {}
    for side, entry in (("low", arguments.tie_low), ("high", arguments.tie_high)):
        match = re.fullmatch(r"(\w+)=(\S+)", entry)
        if not match:
            fail(f"tie '{entry}' is not ROLE=MASTER")
        roles[match.group(1)] = (match.group(2), "tie-" + side)
    for entry in arguments.roles:
        match = re.fullmatch(r"(\w+)=(\S+):(low|high)", entry)
        if not match:
            fail(f"role '{entry}' is not ROLE=MASTER:low or ROLE=MASTER:high")
        if match.group(1) in roles:
            fail(f"role {match.group(1)} is given twice")
        roles[match.group(1)] = (match.group(2), match.group(3))
    if arguments.groups < 1:
        fail(f"group count {arguments.groups} is not positive")
    return roles


# ------------------------------------------------------------------------------
# Cell LEFs
# ------------------------------------------------------------------------------

def read_lefs(files):
    masters = {}
    for path in files:
        try:
            stream = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        macro = None
        pin = None
        with stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = {"class": None, "size": None, "pins": {}}
                    masters[words[1]] = macro
                    name = words[1]
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    macro = None
                elif words[0] == "PIN" and len(words) > 1:
                    pin = {"direction": None, "use": "SIGNAL"}
                    macro["pins"][words[1]] = pin
                    pin_name = words[1]
                elif pin is not None:
                    if words[0] == "END" and len(words) > 1 and words[1] == pin_name:
                        pin = None
                    elif words[0] == "DIRECTION" and len(words) > 1:
                        pin["direction"] = words[1]
                    elif words[0] == "USE" and len(words) > 1:
                        pin["use"] = words[1]
                elif words[0] == "CLASS" and macro["class"] is None:
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    match = re.fullmatch(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
                    if not match:
                        fail(f"{path}: cannot read '{line.strip()}'")
                    macro["size"] = (float(match.group(1)), float(match.group(2)))
    if not masters:
        fail("no MACRO in the LEF files")
    return masters


def signal_pins(master, direction):
    return sorted(name for name, pin in master["pins"].items()
                  if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND"))


# ------------------------------------------------------------------------------
# DEF components and nets
# ------------------------------------------------------------------------------

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
COMPONENT_WORDS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "MASKSHIFT": 1,
                   "ROUTEHALO": 3, "PROPERTY": 2}
NET_WORDS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "NONDEFAULTRULE": 1, "ESTCAP": 1,
             "PATTERN": 1, "ORIGINAL": 1, "SHIELDNET": 1, "XTALK": 1, "FREQUENCY": 1,
             "PROPERTY": 2}
WIRING_WORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}

# Wiring is checked for its shape only, with any run of blanks between words
NUMBER = r"-?\d+"
POINT = rf"\(\s+(?:{NUMBER}|\*)\s+(?:{NUMBER}|\*)(?:\s+{NUMBER})?\s+\)"
RECTANGLE = rf"RECT\s+\((?:\s+{NUMBER}){{4}}\s+\)"
WIRE_ITEM = (rf"(?:{POINT}|VIRTUAL\s+{POINT}|{RECTANGLE}|MASK\s+\d+|STYLE\s+\d+|SHAPE\s+\w+"
             r"|TAPERRULE\s+\S+|TAPER|[A-Za-z_][\w.\-]*)")
WIRE_PATTERN = re.compile(rf"[\w.\-]+(?:\s+{WIRE_ITEM})*(?:\s+;)?")


def parse_component(words):
    """Name, master and placement (x, y, orientation or None) of one statement"""
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        return None
    name, master, place = words[1], words[2], None
    index, end = 3, len(words) - 1
    try:
        while index < end:
            if words[index] != "+":
                return None
            key = words[index + 1]
            if key in ("PLACED", "FIXED", "COVER"):
                if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTATIONS:
                    return None
                place = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                index += 7
            elif key == "UNPLACED":
                index += 2
            elif key == "HALO":
                soft = 1 if words[index + 2] == "SOFT" else 0
                sides = words[index + 2 + soft:index + 6 + soft]
                if len(sides) != 4 or not all(re.fullmatch(r"-?\d+", word) for word in sides):
                    return None
                index += 6 + soft
            elif key in COMPONENT_WORDS:
                index += 2 + COMPONENT_WORDS[key]
            else:
                return None
    except (IndexError, ValueError):
        return None
    if index != end:
        return None
    return name, master, place


class NetReader:
    """Line by line, since routed nets run to millions of lines"""

    def __init__(self):
        self.nets = {}
        self.name = None
        self.state = None
        self.bad = []

    def line(self, number, text):
        if text.startswith("NEW "):
            if self.state != "wiring" or not WIRE_PATTERN.fullmatch(text[4:]):
                self.bad.append(number)
            elif text.endswith(";"):
                self.state = None
            return
        words = text.split()
        if words[0] == "-":
            if self.state is not None or len(words) < 2:
                self.bad.append(number)
                self.state = None
                return
            self.name = words[1]
            if self.name in self.nets:
                self.bad.append(number)
            self.nets[self.name] = []
            self.state = "connections"
            words = words[2:]
        elif self.state is None:
            self.bad.append(number)
            return
        if not self.continue_statement(words):
            self.bad.append(number)
            self.state = None

    def continue_statement(self, words):
        index = 0
        while index < len(words):
            word = words[index]
            if word == ";":
                self.state = None
                return index == len(words) - 1
            if self.state == "connections" and word == "(":
                if index + 3 < len(words) and words[index + 3] == ")":
                    self.nets[self.name].append((words[index + 1], words[index + 2]))
                    index += 4
                elif index + 5 < len(words) and words[index + 3:index + 6] == ["+", "SYNTHESIZED", ")"]:
                    self.nets[self.name].append((words[index + 1], words[index + 2]))
                    index += 6
                else:
                    return False
            elif word == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key in WIRING_WORDS:
                    # The rest of the line is wiring
                    rest = " ".join(words[index + 2:])
                    self.state = "wiring"
                    if not rest or not WIRE_PATTERN.fullmatch(rest):
                        return False
                    if rest.endswith(";"):
                        self.state = None
                    return True
                if key not in NET_WORDS or index + 1 + NET_WORDS[key] >= len(words):
                    return False
                self.state = "options"
                index += 2 + NET_WORDS[key]
            else:
                return False
        return True


def read_def(path):
    components = {}
    duplicates = []
    unparsed = []
    declared = {}
    ended = set()
    dbu = None
    nets = NetReader()
    section = None
    statement = []
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text:
                continue
            if section is None:
                match = re.fullmatch(r"(COMPONENTS|NETS) (\d+) ;", text)
                if match:
                    section = match.group(1)
                    declared[section] = int(match.group(2))
                    continue
                match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", text)
                if match:
                    dbu = int(match.group(1))
                continue
            if text == "END " + section:
                if statement or nets.state is not None:
                    unparsed.append(number)
                ended.add(section)
                section = None
                statement = []
                continue
            if section == "NETS":
                nets.line(number, text)
                continue
            if not statement and not text.startswith("- "):
                unparsed.append(number)
                continue
            statement.extend(text.split())
            if statement[-1] != ";":
                continue
            parsed = parse_component(statement)
            statement = []
            if parsed is None:
                unparsed.append(number)
                continue
            if parsed[0] in components:
                duplicates.append(parsed[0])
            components[parsed[0]] = parsed[1:]

    unparsed += nets.bad
    if unparsed:
        for number in sorted(unparsed)[:10]:
            print(f"FAIL {path}:{number} is not a COMPONENTS or NETS statement that this check reads")
        fail(f"{len(unparsed)} unparsed lines in the COMPONENTS and NETS sections")
    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            fail(f"{path} has no {section} section")
        if section not in ended:
            fail(f"{section} section of {path} is not closed")
    if duplicates:
        fail(f"{len(duplicates)} components named twice, such as {duplicates[0]}")
    if len(components) != declared["COMPONENTS"]:
        fail(f"COMPONENTS declares {declared['COMPONENTS']} instances, {len(components)} read")
    if len(nets.nets) != declared["NETS"]:
        fail(f"NETS declares {declared['NETS']} nets, {len(nets.nets)} read")
    if dbu is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    return dbu, components, nets.nets


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def check_group(group, members, roles, layout, radius_um, used=None, other_ties=frozenset()):
    """Problems of one group, its center and its largest member distance"""
    components, masters, nets, net_of, centers = layout
    tie_roles = {side: role for role, (_, side) in roles.items() if side.startswith("tie-")}
    problems = []
    center = None
    radius = 0.0

    # Roles and masters
    for role, (master, _) in roles.items():
        name = members.get(role)
        if name is None:
            problems.append(f"{role} missing")
        elif components[name][0] != master:
            problems.append(f"{role} is {components[name][0]}, the plan has {master}")

    # Tie nets
    tie_nets = {}
    expected = {}
    for side in ("low", "high"):
        role = tie_roles["tie-" + side]
        name = members.get(role)
        if name is None:
            continue
        outputs = signal_pins(masters[components[name][0]], "OUTPUT")
        if len(outputs) != 1:
            problems.append(f"{role} is {components[name][0]}, which has {len(outputs)} outputs")
            continue
        net = net_of.get((name, outputs[0]))
        if net is None:
            problems.append(f"{role} {outputs[0]} is on no net")
            continue
        tie_nets[side] = net
        expected[side] = {(name, outputs[0])}
        if net != f"spare_{group}_{role}_net":
            problems.append(f"{role} drives net {net}, the plan names it spare_{group}_{role}_net")
    for role, (_, side) in roles.items():
        name = members.get(role)
        if name is None or side.startswith("tie-"):
            continue
        master = masters[components[name][0]]
        if used is not None and role in used:
            problems.extend(check_used(name, role, master, nets, net_of, tie_nets, other_ties))
            for pins in expected.values():
                pins.update((name, pin) for pin in signal_pins(master, "INPUT") + signal_pins(master, "INOUT"))
            continue
        spare_problems = []
        for pin in signal_pins(master, "INPUT") + signal_pins(master, "INOUT"):
            net = net_of.get((name, pin))
            if net is None:
                spare_problems.append(f"{role} {pin} is on no net")
            elif side in tie_nets and net != tie_nets[side]:
                spare_problems.append(f"{role} {pin} is on {net}, not on the tie-{side} net")
            if side in expected:
                expected[side].add((name, pin))
        for pin in signal_pins(master, "OUTPUT"):
            net = net_of.get((name, pin))
            if net is not None and len(nets[net]) > 1:
                spare_problems.append(f"{role} {pin} drives {net}, which has {len(nets[net]) - 1} other pins")
        if used is not None:
            spare_problems = [f"{name} not listed but rewired, {problem}" for problem in spare_problems]
        problems.extend(spare_problems)
    for side, net in tie_nets.items():
        extra = [f"{instance} {pin}" for instance, pin in nets[net] if (instance, pin) not in expected[side]]
        if extra:
            problems.append(f"tie-{side} net {net} also holds {', '.join(extra[:4])}"
                            + (f" and {len(extra) - 4} more" if len(extra) > 4 else ""))

    # Spread around the group center
    placed = [centers[name] for name in members.values() if name in centers]
    if placed:
        center = (sum(x for x, _ in placed) / len(placed), sum(y for _, y in placed) / len(placed))
        for role, name in sorted(members.items()):
            if name not in centers:
                continue
            distance = math.dist(centers[name], center)
            radius = max(radius, distance)
            if distance > radius_um:
                problems.append(f"{role} lies {distance:.1f} um from the group center,"
                                f" limit {radius_um:g} um")
    if len(placed) != len(members):
        problems.append(f"{len(members) - len(placed)} members not placed")
    return problems, center, radius


def check_used(name, role, master, nets, net_of, tie_nets, other_ties):
    """Problems of a spare that the fix rewired"""
    problems = []
    connected = False
    for pin in signal_pins(master, "INPUT") + signal_pins(master, "INOUT"):
        net = net_of.get((name, pin))
        if net is None:
            problems.append(f"{role} {pin} is on no net")
        elif net in tie_nets.values():
            continue
        elif net in other_ties:
            problems.append(f"{role} {pin} is on {net}, a tie net of another group")
        else:
            connected = True
    for pin in signal_pins(master, "OUTPUT"):
        net = net_of.get((name, pin))
        if net is not None and len(nets[net]) > 1:
            connected = True
    if not connected:
        problems.append(f"{name} listed as used but still on its tie")
    return problems


def read_used(path):
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    names = []
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if len(words) > 1:
                fail(f"{path}:{number} holds more than one name")
            names.extend(words)
    return names


def cell_kind(name, master, masters):
    if name.startswith("spare_"):
        return "spare"
    if masters[master]["class"] and masters[master]["class"].split()[0] in ("BLOCK", "PAD", "RING"):
        return "macro"
    if master.startswith(("DECAP", "FILLER")):
        return "fill"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="LAYOUT.def")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--reach-um", type=float, required=True)
    parser.add_argument("--radius-um", type=float, required=True)
    parser.add_argument("--tie-low", required=True, help="ROLE=MASTER")
    parser.add_argument("--tie-high", required=True, help="ROLE=MASTER")
    parser.add_argument("--roles", nargs="+", required=True, help="ROLE=MASTER:low|high")
    parser.add_argument("--used", metavar="FILE", help="spares that a metal-only fix rewired, one a line")
    arguments = parser.parse_args()

    roles = parse_plan(arguments)
    masters = read_lefs(arguments.lef)
    for role, (master, _) in roles.items():
        if master not in masters:
            fail(f"master {master} of role {role} is missing from the LEF files")
    dbu, components, nets = read_def(arguments.def_file)

    # Centers and kinds
    missing = sorted({master for master, _ in components.values()
                      if master not in masters or masters[master]["size"] is None})
    if missing:
        fail(f"{len(missing)} masters without a LEF size, such as {missing[0]}")
    centers = {}
    kinds = {}
    counts = {}
    unplaced = []
    for name, (master, place) in components.items():
        kind = cell_kind(name, master, masters)
        kinds[name] = kind
        counts[kind] = counts.get(kind, 0) + 1
        if place is None:
            if kind in ("logic", "spare"):
                unplaced.append(name)
            continue
        width, height = masters[master]["size"]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        centers[name] = ((place[0] + width * dbu / 2) / dbu, (place[1] + height * dbu / 2) / dbu)
    if counts.get("logic", 0) == 0:
        fail("no logic cell in the layout")
    for kind in ("macro", "fill", "tap", "tie", "spare", "logic"):
        print(f"{kind:<8} {counts.get(kind, 0):8d}")

    # Pin to net
    net_of = {}
    failures = []
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if instance not in components:
                fail(f"net {net} connects {instance}, which is no component")
            if (instance, pin) in net_of:
                fail(f"{instance} {pin} is on nets {net_of[instance, pin]} and {net}")
            net_of[instance, pin] = net
    for name in unplaced:
        failures.append(f"{name} is not placed")

    # Spare groups
    groups = {}
    for name, kind in kinds.items():
        if kind != "spare":
            continue
        match = re.fullmatch(r"spare_(\d+)_(\w+)", name)
        if not match or match.group(2) not in roles:
            failures.append(f"{name} is no spare role of the plan")
            continue
        groups.setdefault(int(match.group(1)), {})[match.group(2)] = name
    if len(groups) != arguments.groups:
        failures.append(f"the layout has {len(groups)} spare groups, the plan has {arguments.groups}")
    for group in sorted(groups):
        if group >= arguments.groups:
            failures.append(f"group {group} is beyond the plan's groups 0 to {arguments.groups - 1}")

    # Spares of the fix
    used = {}
    tie_roles = {role for role, (_, side) in roles.items() if side.startswith("tie-")}
    if arguments.used is not None:
        for name in read_used(arguments.used):
            match = re.fullmatch(r"spare_(\d+)_(\w+)", name)
            if name not in components:
                failures.append(f"{name} is listed as used and is no cell of the layout")
            elif kinds[name] != "spare" or not match or match.group(2) not in roles:
                failures.append(f"{name} is listed as used and is no spare of the plan")
            elif match.group(2) in tie_roles:
                failures.append(f"{name} is listed as used and is a tie cell")
            elif match.group(2) in used.get(int(match.group(1)), set()):
                failures.append(f"{name} is listed as used twice")
            else:
                used.setdefault(int(match.group(1)), set()).add(match.group(2))
    spare_ties = set()
    for members in groups.values():
        for role in tie_roles & set(members):
            spare_ties.update(net_of.get((members[role], pin))
                              for pin in signal_pins(masters[components[members[role]][0]], "OUTPUT"))
    spare_ties.discard(None)

    complete = {}
    centers_used = {}
    radius_max = 0.0
    layout = (components, masters, nets, net_of, centers)
    for group in range(max([arguments.groups - 1] + list(groups)) + 1):
        members = groups.get(group, {})
        if not members:
            if group < arguments.groups:
                failures.append(f"group {group}: no cell")
            continue
        if arguments.used is None:
            problems, center, radius = check_group(group, members, roles, layout, arguments.radius_um)
        else:
            own_ties = {net_of.get((members[role], pin)) for role in tie_roles & set(members)
                        for pin in signal_pins(masters[components[members[role]][0]], "OUTPUT")}
            problems, center, radius = check_group(group, members, roles, layout, arguments.radius_um,
                                                   used.get(group, set()), spare_ties - own_ties)
        radius_max = max(radius_max, radius)
        failures.extend(f"group {group}: {problem}" for problem in problems)
        if group in used:
            centers_used[group] = center
        elif not problems and group < arguments.groups:
            complete[group] = center

    # Reach of the complete groups
    logic = [name for name, kind in kinds.items() if kind == "logic" and name in centers]
    group_centers = list(complete.items())
    uncovered = []
    reach_max = math.inf
    if group_centers:
        reach_max = 0.0
        for name in logic:
            x, y = centers[name]
            squared, group = min(((x - cx) ** 2 + (y - cy) ** 2, group) for group, (cx, cy) in group_centers)
            distance = math.sqrt(squared)
            reach_max = max(reach_max, distance)
            if distance > arguments.reach_um:
                uncovered.append((distance, name, group))
    elif arguments.used is None:
        failures.append("no complete spare group")
    uncovered.sort(reverse=True)
    if arguments.used is None:
        for distance, name, group in uncovered[:UNCOVERED_LINES]:
            x, y = centers[name]
            failures.append(f"cell {name} ({components[name][0]}) at ({x:.2f}, {y:.2f}) is {distance:.1f} um"
                            f" from the nearest complete group ({group}), limit {arguments.reach_um:g} um")
        if len(uncovered) > UNCOVERED_LINES:
            failures.append(f"{len(uncovered)} logic cells beyond {arguments.reach_um:g} um in all")

    # Figures and verdict
    standard = sum(counts.get(kind, 0) for kind in ("tie", "spare", "logic"))
    print(f"FIGURE spare_groups_complete {len(complete)}")
    print(f"FIGURE spare_cells {counts.get('spare', 0)}")
    print(f"FIGURE spare_share_pct {100.0 * counts.get('spare', 0) / standard:.2f}")
    print(f"FIGURE spare_reach_max_um {reach_max:.2f}")
    print(f"FIGURE spare_group_radius_max_um {radius_max:.2f}")
    print(f"FIGURE logic_cells_checked {len(logic)}")
    print(f"note spare share is of {standard} standard cells other than fill and taps")

    # Spares left after the fix
    if arguments.used is not None:
        spares_used = sum(len(group_roles) for group_roles in used.values())
        indices = " ".join(str(group) for group in sorted(used))
        if used:
            indices = f" ({'groups' if len(used) > 1 else 'group'} {indices})"
        print(f"FIGURE spare_cells_used {spares_used}")
        print(f"FIGURE spare_groups_used {len(used)}{indices}")
        print(f"FIGURE logic_cells_beyond_reach {len(uncovered)}")
        for role, (_, side) in roles.items():
            if side.startswith("tie-"):
                continue
            unused = sum(1 for group, members in groups.items()
                         if role in members and role not in used.get(group, set()))
            print(f"FIGURE spare_unused_{role} {unused}")
        for group in sorted(used):
            center = centers_used.get(group)
            place = f"({center[0]:.2f}, {center[1]:.2f})" if center else "(not placed)"
            print(f"note group {group} at {place} used: {' '.join(sorted(used[group]))}")
        print(f"note reach is over the {len(complete)} complete groups and recorded against"
              f" {arguments.reach_um:g} um, not judged")
    for failure in failures[:FAILURE_LINES]:
        print(f"FAIL {failure}")
    if len(failures) > FAILURE_LINES:
        print(f"FAIL {len(failures) - FAILURE_LINES} more failures not listed")
    if failures:
        print(f"FAIL {len(complete)} of {arguments.groups} spare groups complete, {len(failures)} failures")
        sys.exit(1)
    if arguments.used is not None:
        print(f"PASS {len(groups)} spare groups in place, {spares_used} spares used in {len(used)} groups,"
              f" {len(complete)} groups complete, every logic cell within {reach_max:.1f} um of one"
              f" (recorded, limit {arguments.reach_um:g} um)")
        return
    print(f"PASS {len(complete)} spare groups complete, every logic cell within"
          f" {reach_max:.1f} um of one (limit {arguments.reach_um:g} um)")


if __name__ == "__main__":
    main()
