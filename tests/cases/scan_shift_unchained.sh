#!/bin/bash
# ------------------------------------------------------------------------------
# scan_shift_unchained.sh -- faults of the flops outside the scan chains
# ------------------------------------------------------------------------------
# Usage: scan_shift_unchained.sh NETLIST CHAINS
# The shift check must refuse a spare flop whose SE leaves its tie, a spare
# flop that stands in the chain list, and a pattern that matches no flop.
# Each fails before the simulation starts.

set -u
netlist=$1
chains=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

expect_failure() {
    local name=$1 says=$2
    shift 2
    if python3 scripts/scan_shift/scan_shift.py --work "$work/run" "$@" > "$work/$name.log" 2>&1; then
        echo "FAIL $name: the shift check passed"
        status=1
    elif ! grep -q "$says" "$work/$name.log"; then
        echo "FAIL $name: the shift check failed without '$says'"
        tail -n 3 "$work/$name.log"
        status=1
    else
        echo "pass $name: $(grep -m1 'FAILED' "$work/$name.log")"
    fi
}

# SE of one spare flop on the high tie
sed '/ spare_0_flop0 (/,/);/ s/\.SE(spare_0_tielo_net)/.SE(spare_0_tiehi_net)/' "$netlist" > "$work/se_high.v"
cmp -s "$netlist" "$work/se_high.v" && { echo "FAIL se_high: no spare_0_flop0 SE to move"; exit 1; }
expect_failure se_high "not on a tie-low net" --netlist "$work/se_high.v" --chains "$chains" --unchained 'spare_*'

# A spare flop appended to chain 7
last=$(awk '$1 == 7 { order = $2 } END { print order + 1 }' "$chains")
{ cat "$chains"; echo "7 $last spare_0_flop0"; } > "$work/chained.txt"
expect_failure chained "is in the chain list" --netlist "$netlist" --chains "$work/chained.txt" --unchained 'spare_*'

# A pattern that matches nothing
expect_failure no_match "no scan flop matches" --netlist "$netlist" --chains "$chains" --unchained 'sparse_*'

# Without the pattern the spare flops are counted as missing from the chains
expect_failure no_pattern "outside the chains, the chain list" --netlist "$netlist" --chains "$chains"

exit $status
