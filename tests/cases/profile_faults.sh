#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# profile_faults.sh -- bad inputs that the power profile must reject
# ------------------------------------------------------------------------------
# Usage: profile_faults.sh SIGNOFF_DIR NETLIST PROFILE_DIR "LEF ..."

set -u
signoff=$1
netlist=$2
profile=$3
lefs=$4
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

run_profile() {
    python3 lp/power_profile.py --power "$1" --activity "$2" --report "$signoff/report.json" \
        --netlist "$netlist" --lef $lefs --macro-mw 51 \
        --table "$work/table.tsv" --summary "$work/summary.json"
}

expect_fail() {
    local label=$1
    shift
    if "$@" > "$work/out.txt" 2>&1; then
        echo "FAIL $label passed"
        status=1
    elif ! grep -q '^FAIL' "$work/out.txt"; then
        echo "FAIL $label failed without a FAIL line"; tail -n 3 "$work/out.txt"
        status=1
    else
        echo "ok   $label: $(grep -m1 '^FAIL' "$work/out.txt")"
    fi
}

instances=$signoff/power/instances.tsv
activity=$signoff/activity/activity.tcl

# The unchanged inputs must pass, or no case below shows anything
if ! run_profile "$instances" "$activity" > "$work/out.txt" 2>&1; then
    echo "FAIL the unchanged profile inputs do not pass"; tail -n 3 "$work/out.txt"; exit 1
fi
echo "ok   unchanged inputs pass"

# Missing instance list
expect_fail "missing instance list" run_profile "$work/none.tsv" "$activity"

# A line with a field cut off
awk 'BEGIN { FS = OFS = "\t" } NR == 5000 { NF = 5 } { print }' "$instances" > "$work/short.tsv"
expect_fail "line with five fields" run_profile "$work/short.tsv" "$activity"

# A power figure that is not a number
awk 'BEGIN { FS = OFS = "\t" } NR == 5000 { $3 = "n/a" } { print }' "$instances" > "$work/text.tsv"
expect_fail "unparsed power figure" run_profile "$work/text.tsv" "$activity"

# An instance that the netlist does not hold
{ cat "$instances"; printf 'ghost_cell\tBUFx2_ASAP7_75t_R\t1e-6\t0\t0\t1e-6\n'; } > "$work/ghost.tsv"
expect_fail "instance outside the netlist" run_profile "$work/ghost.tsv" "$activity"

# An activity line that cannot be read
sed '100s/.*/set broken/' "$activity" > "$work/activity.tcl"
expect_fail "unparsed activity" run_profile "$instances" "$work/activity.tcl"

# Bounds under the power to recover
expect_fail "bounds under the target" python3 lp/power_bounds.py --summary "$profile/summary.json" \
    --table "$profile/instances.tsv" --lef $lefs --target-mw 50 --out "$work/bounds.json"

exit $status
