#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# spare_used_faults.sh -- the spare check must catch a wrong used list
# ------------------------------------------------------------------------------
# Usage: bash tests/cases/spare_used_faults.sh SPARE_LAYOUT.def [USED] [GROUP]
set -uo pipefail

layout=$1
used=${2:-}
group=${3:-17}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

run_check() {
    local name=$1 definition=$2
    make --no-print-directory -f scripts/checks.mk check-spares CHECKS_BUILD="$work/$name" \
        CHECK_DEF="$definition" SPARE_USED="$work/$name.used" > "$work/$name.out" 2>&1
}

# The layout's own list, then the spares named here
write_list() {
    local name=$1
    shift
    { if [ -n "$used" ]; then cat "$used"; fi; printf '%s\n' "$@"; } > "$work/$name.used"
}

expect_failure() {
    local name=$1 pattern=$2
    if run_check "$name" "$work/rewired.def"; then
        echo "fault $name: the check passed a wrong list"
        status=1
    elif ! grep -qE -- "$pattern" "$work/$name.out"; then
        echo "fault $name: the check failed without naming the fault ($pattern)"
        tail -n 5 "$work/$name.out"
        status=1
    else
        echo "fault $name: caught"
        grep -E -- "$pattern" "$work/$name.out" | head -n 2 | sed 's/^/    /'
    fi
}

# ------------------------------------------------------------------------------
# Rewired copy
# ------------------------------------------------------------------------------
# A fix of two spares of one group: a logic net feeds ao0 A1, ao0 B1 moves
# to the group's low tie so that ao0 passes A1 on, ao0 Y drives inv0 A, and
# inv0 Y takes over one input pin of that logic net. The copy is refused if
# any of these edits finds nothing to change, since an unchanged copy would
# prove nothing.
rewire() {
    python3 - "$layout" "$work/rewired.def" "$group" <<'EOF'
import math
import re
import sys

source, target, group = sys.argv[1], sys.argv[2], sys.argv[3]
prefix = f"spare_{group}_"
ao0, inv0 = prefix + "ao0", prefix + "inv0"
sink_masters = ("INVx", "BUFx", "NAND2x", "NOR2x", "AND2x", "OR2x")

with open(source) as stream:
    lines = stream.readlines()

# Sections
bounds = {}
for number, line in enumerate(lines):
    match = re.match(r"(COMPONENTS|NETS) \d+ ;", line)
    if match:
        bounds[match.group(1)] = [number]
    elif line.startswith(("END COMPONENTS", "END NETS")):
        bounds[line.split()[1]].append(number)
if sorted(bounds) != ["COMPONENTS", "NETS"] or any(len(pair) != 2 for pair in bounds.values()):
    sys.exit("rewire: COMPONENTS or NETS section not found")

# Group center and nearby logic cells
places = {}
for line in lines[bounds["COMPONENTS"][0] + 1:bounds["COMPONENTS"][1]]:
    match = re.match(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
    if match:
        places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
members = [place for name, place in places.items() if name.startswith(prefix)]
if not members or ao0 not in places or inv0 not in places:
    sys.exit(f"rewire: group {group} has no placed ao0 and inv0")
center = (sum(x for _, x, _ in members) / len(members), sum(y for _, _, y in members) / len(members))
candidates = {name: math.dist(center, (x, y)) for name, (master, x, y) in places.items()
              if master.startswith(sink_masters) and not name.startswith("spare_")}

# Net statements
statements = []
current = []
for line in lines[bounds["NETS"][0] + 1:bounds["NETS"][1]]:
    current.append(line)
    if line.rstrip().endswith(";"):
        statements.append(current)
        current = []

# Logic net with the input pin A of the nearest candidate and two pins more
best = None
for index, statement in enumerate(statements):
    head = "".join(statement).split("+", 1)[0]
    name = head.split()[1]
    pins = re.findall(r"\( (\S+) (\S+) \)", head)
    if len(pins) < 3 or "clk" in name.lower() or any(instance == "PIN" for instance, _ in pins):
        continue
    for instance, pin in pins:
        if pin == "A" and instance in candidates and (best is None or candidates[instance] < best[0]):
            best = (candidates[instance], index, instance)
if best is None:
    sys.exit(f"rewire: no logic net near group {group}")
_, logic_index, sink = best
logic_net = statements[logic_index][0].split()[1]

edits = 0


def take(statement, instance, pin):
    """Removes one connection and says whether it was there"""
    global edits
    text = "".join(statement)
    changed = re.sub(rf" ?\( {re.escape(instance)} {re.escape(pin)} \)", "", text, count=1)
    edits += changed != text
    return [changed]


def give(statement, instance, pin):
    global edits
    text = "".join(statement)
    changed = re.sub(r"^(\s*- \S+ )", lambda match: f"{match.group(1)}( {instance} {pin} ) ", text, count=1)
    edits += changed != text
    return [changed]


for index, statement in enumerate(statements):
    name = statement[0].split()[1]
    if name == f"{prefix}tiehi_net":
        statement = take(take(statement, ao0, "A1"), ao0, "B1")
    elif name == f"{prefix}tielo_net":
        statement = give(take(statement, inv0, "A"), ao0, "B1")
    elif index == logic_index:
        statement = give(take(statement, sink, "A"), ao0, "A1")
    statements[index] = statement
statements.append([f"    - {prefix}fix_ao0_y ( {ao0} Y ) ( {inv0} A ) + USE SIGNAL ;\n"])
statements.append([f"    - {prefix}fix_inv0_y ( {inv0} Y ) ( {sink} A ) + USE SIGNAL ;\n"])
if edits != 6:
    sys.exit(f"rewire: {edits} of 6 edits found their pin, the copy would not be the fix")

head = lines[:bounds["NETS"][0]] + [f"NETS {len(statements)} ;\n"]
body = [text for statement in statements for text in statement]
with open(target, "w") as stream:
    stream.writelines(head + body + lines[bounds["NETS"][1]:])
print(f"rewired {ao0} A1 onto {logic_net}, {sink} A onto {inv0} Y")
EOF
}

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

# Layout as given, with its own list
write_list good
if run_check good "$layout" && grep -q '^PASS' "$work/good.out"; then
    echo "layout as given: passed"
    grep -E '^FIGURE spare_(cells_used|groups_used|groups_complete|reach_max_um)' "$work/good.out" | sed 's/^/    /'
else
    echo "layout as given: the check failed"
    tail -n 10 "$work/good.out"
    status=1
fi

if ! rewire; then
    echo "rewired copy: not written"
    exit 1
fi

# Both rewired spares listed
write_list listed "spare_${group}_ao0" "spare_${group}_inv0"
if run_check listed "$work/rewired.def" && grep -q '^PASS' "$work/listed.out" \
    && grep -qE "^note group $group at .* used:.* ao0 inv0" "$work/listed.out"; then
    echo "rewired copy with both spares listed: passed"
    grep -E "^FIGURE spare_(cells_used|groups_used|groups_complete|reach_max_um)|^note group $group " \
        "$work/listed.out" | sed 's/^/    /'
else
    echo "rewired copy with both spares listed: the check failed or did not report group $group"
    tail -n 10 "$work/listed.out"
    status=1
fi

# One rewired spare left off the list
write_list missing "spare_${group}_ao0"
expect_failure missing "group $group: spare_${group}_inv0 not listed but rewired"

# An untouched spare on the list
write_list untouched "spare_${group}_ao0" "spare_${group}_inv0" "spare_${group}_nand1"
expect_failure untouched "group $group: spare_${group}_nand1 listed as used but still on its tie"

exit $status
