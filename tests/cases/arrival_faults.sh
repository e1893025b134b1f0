#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# arrival_faults.sh -- bad inputs that the arrival comparison must reject
# ------------------------------------------------------------------------------
# Usage: arrival_faults.sh REFERENCE_LOG

set -u
reference=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

expect_fail() {
    local label=$1 candidate=$2
    if python3 scripts/compare_arrivals.py "$reference" "$candidate" > "$work/out.txt" 2>&1; then
        echo "FAIL $label passed the comparison"
        status=1
    elif ! grep -q '^FAIL' "$work/out.txt"; then
        echo "FAIL $label failed without a FAIL line"
        status=1
    else
        echo "ok   $label: $(grep -m1 '^FAIL' "$work/out.txt")"
    fi
}

# clk_core at TT 10.5 ps later
awk '/^FIGURE clock_mean_arrival_clk_core_TT_ps/ { $3 = $3 + 10.5 } { print }' "$reference" > "$work/late.log"
expect_fail "mean 10.5 ps late" "$work/late.log"

# clk_link at FF 10.5 ps earlier
awk '/^FIGURE clock_mean_arrival_clk_link_FF_ps/ { $3 = $3 - 10.5 } { print }' "$reference" > "$work/early.log"
expect_fail "mean 10.5 ps early" "$work/early.log"

# One corner missing
grep -v '^FIGURE clock_mean_arrival_clk_core_SS_ps' "$reference" > "$work/missing.log"
expect_fail "missing corner" "$work/missing.log"

# A figure that cannot be read
sed 's/^\(FIGURE clock_mean_arrival_clk_core_FF_ps\) .*/\1 n\/a/' "$reference" > "$work/unread.log"
expect_fail "unreadable figure" "$work/unread.log"

# The reference against itself passes
if ! python3 scripts/compare_arrivals.py "$reference" "$reference" > "$work/same.txt" 2>&1; then
    echo "FAIL the reference log does not pass against itself"; cat "$work/same.txt"; status=1
else
    echo "ok   reference against itself passes"
fi
exit $status
