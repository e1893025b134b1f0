#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# handoff_faults.sh -- each hand-off check must fail on a damaged input
# ------------------------------------------------------------------------------
# Usage: bash tests/cases/handoff_faults.sh HANDOFF_DIR SIGNOFF_REPORT
set -uo pipefail

handoff=$1
report=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

expect_failure() {
    local name=$1 target=$2 pattern=$3
    shift 3
    if make --no-print-directory "$target" HANDOFF_CHECKS="$work/$name" HANDOFF_SIGNOFF="$report" "$@" \
        > "$work/$name.out" 2>&1; then
        echo "fault $name: the check passed a damaged input"
        status=1
    elif ! grep -q -- "$pattern" "$work/$name.out"; then
        echo "fault $name: the check failed without naming the fault ($pattern)"
        tail -n 5 "$work/$name.out"
        status=1
    else
        echo "fault $name: caught"
        grep -E '^FAIL' "$work/$name.out" | head -n 2 | sed 's/^/    /'
    fi
}

# Antenna lane delays counted from the clock edge, without their reference
sed -E '/\$antenna_inputs/ s/ -reference_pin \$core_reference//' "$handoff/saida_pdet_func.sdc" \
    > "$work/saida_pdet_func.sdc"
expect_failure port-reference handoff-load-func_FF "hold slack .* more than" \
    HANDOFF_CHECK_SDC="$work/saida_pdet_MODE.sdc"

# No sign-off run to compare with
expect_failure no-signoff handoff-load-func_SS "no sign-off report" HANDOFF_SIGNOFF="$work/none/report.json"

# First antenna pin moved to the north edge
perl -0pe 's/(PIN ant0_bin\[0\]\n.*?RECT\s+)(\S+) 0 (\S+) (\S+) ;/sprintf("%s%s %.3f %s 155.52 ;", $1, $2, 155.52 - $4, $3)/se' \
    "$handoff/saida_pdet.lef" > "$work/north.lef"
expect_failure pin-edge handoff-abstract-check "pin ant0_bin\[0\] is not on the south edge" \
    HANDOFF_CHECK_LEF="$work/north.lef"

# An obstruction on M8
perl -pe 's/^(\s*)OBS\s*$/$1OBS\n    LAYER M8 ;\n     RECT  0 0 10 10 ;/' "$handoff/saida_pdet.lef" > "$work/m8.lef"
expect_failure m8-obstruction handoff-abstract-check "obstruction on M8" HANDOFF_CHECK_LEF="$work/m8.lef"

exit $status
