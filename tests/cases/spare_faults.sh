#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# spare_faults.sh -- the spare check must fail on damaged spare groups
# ------------------------------------------------------------------------------
# Usage: bash tests/cases/spare_faults.sh SPARE_LAYOUT.def [GROUP]
set -uo pipefail

layout=$1
group=${2:-17}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

run_check() {
    local name=$1
    shift
    make --no-print-directory -f scripts/checks.mk check-spares CHECKS_BUILD="$work/$name" "$@" \
        > "$work/$name.out" 2>&1
}

expect_failure() {
    local name=$1 pattern=$2
    if run_check "$name" CHECK_DEF="$work/$name.def"; then
        echo "fault $name: the check passed a damaged input"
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

# Writes a copy of the layout with one fault, and fails if the fault finds
# nothing to change, since an unchanged copy would prove nothing.
damage() {
    python3 - "$layout" "$work/$1.def" "$1" "$group" <<'EOF'
import re
import sys

source, target, fault, group = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4]
prefix = f"spare_{group}_"
statements = {"COMPONENTS": [], "NETS": []}
changed = 0


def edit_components(lines, dbu):
    global changed
    head = lines[0].split()
    if fault == "group" and head[1].startswith(prefix):
        changed += 1
        return []
    if fault == "shift" and head[1] == prefix + "flop0":
        text = "".join(lines)
        moved = re.sub(r"\+ (PLACED|FIXED) \( (-?\d+) ",
                       lambda match: f"+ {match.group(1)} ( {int(match.group(2)) + 20 * dbu} ", text, count=1)
        changed += moved != text
        return [moved]
    return lines


def edit_nets(statement_list):
    global changed
    pin = f"( {prefix}nand0 B )"
    high = f"( {prefix}tiehi H )"
    result = []
    for lines in statement_list:
        text = "".join(lines)
        if fault == "group" and f"( {prefix}" in text:
            changed += 1
            continue
        if fault in ("float", "swap") and pin in text:
            text = text.replace(pin + " ", "", 1) if pin + " " in text else text.replace(pin, "", 1)
            changed += 1
        if fault == "swap" and high in text:
            name = text.split()[1]
            text = text.replace(f"- {name} ", f"- {name} {pin} ", 1)
            changed += 1
        result.append([text])
    return result


with open(source) as stream:
    lines = stream.readlines()
dbu = 1000
for line in lines:
    match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+) ;", line)
    if match:
        dbu = int(match.group(1))
        break

output = []
section = None
current = []
for line in lines:
    match = re.match(r"(COMPONENTS|NETS) (\d+) ;", line)
    if section is None:
        if match:
            section = match.group(1)
            header = len(output)
        output.append(line)
        continue
    if line.startswith("END " + section):
        kept = statements[section] if section == "COMPONENTS" else edit_nets(statements[section])
        body = [text for statement in kept for text in statement]
        count = sum(1 for text in body if text.lstrip().startswith("- "))
        output[header] = f"{section} {count} ;\n"
        output.extend(body)
        output.append(line)
        section = None
        continue
    current.append(line)
    if line.rstrip().endswith(";"):
        if section == "COMPONENTS":
            statements[section].append(edit_components(current, dbu))
        else:
            statements[section].append(current)
        current = []

if not changed:
    sys.exit(f"fault {fault}: nothing of group {group} to change")
with open(target, "w") as stream:
    stream.writelines(output)
EOF
}

# Good layout
if run_check good CHECK_DEF="$layout" && grep -q '^PASS' "$work/good.out"; then
    echo "good layout: passed"
    grep -E '^FIGURE' "$work/good.out" | sed 's/^/    /'
else
    echo "good layout: the check failed"
    tail -n 10 "$work/good.out"
    status=1
fi

# One whole group taken out, cells and nets
if damage group; then
    expect_failure group "group $group: no cell"
else
    status=1
fi

# NAND input moved from the tie-low net to the tie-high net
if damage swap; then
    expect_failure swap "group $group: nand0 B is on .*, not on the tie-low net"
else
    status=1
fi

# NAND input taken off its tie net and left open
if damage float; then
    expect_failure float "group $group: nand0 B is on no net"
else
    status=1
fi

# Flop moved 20 um east of its group
if damage shift; then
    expect_failure shift "group $group: flop0 lies [0-9.]+ um from the group center"
else
    status=1
fi

exit $status
