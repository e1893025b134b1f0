#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# lef_compare_faults.sh -- abstract comparison on altered copies
# ------------------------------------------------------------------------------
# Usage: bash tests/cases/lef_compare_faults.sh REFERENCE.lef

set -u
reference=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

expect() {
    local want=$1 name=$2 file=$3
    python3 scripts/handoff/compare_lef.py "$reference" "$file" --top saida_pdet > "$work/$name.log" 2>&1
    local got=$?
    if { [ "$want" = pass ] && [ $got -eq 0 ]; } || { [ "$want" = fail ] && [ $got -ne 0 ]; }; then
        echo "ok   $name ($want)"
    else
        echo "FAIL $name: expected $want, exit $got"
        tail -n 3 "$work/$name.log"
        status=1
    fi
}

# Unchanged copy
cp "$reference" "$work/same.lef"
expect pass same "$work/same.lef"

# First pin shape moved by 1 um
awk '!done && /^ *RECT/ { $2 = $2 + 1; done = 1 } { print }' "$reference" > "$work/moved.lef"
expect fail pin_moved "$work/moved.lef"

# A pin taken out
awk '/^ *PIN ant0_valid *$/ { skip = 1 } !skip { print } skip && /^ *END ant0_valid *$/ { skip = 0 }' \
    "$reference" > "$work/removed.lef"
expect fail pin_removed "$work/removed.lef"

# Wider outline
sed -E '0,/^ *SIZE/ s/SIZE +[0-9.]+/SIZE 740.000/' "$reference" > "$work/size.lef"
expect fail size "$work/size.lef"

# Pin on another layer
awk '!done && /^ *LAYER M5/ { sub(/M5/, "M4"); done = 1 } { print }' "$reference" > "$work/layer.lef"
expect fail pin_layer "$work/layer.lef"

# No such file
expect fail missing "$work/none.lef"

exit $status
