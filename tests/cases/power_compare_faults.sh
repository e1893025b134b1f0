#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# power_compare_faults.sh -- bad inputs that lp/power_compare.py must reject
# ------------------------------------------------------------------------------
# $1 the product's trained report.json, $2 its final DEF, $3 the revision's
# trained report.json, $4 its final DEF

set -u
reference=$1 reference_def=$2 revision=$3 revision_def=$4
scratch=build/scenarios/compare_faults
failed=0
rm -rf "$scratch"
mkdir -p "$scratch"

for file in "$reference" "$revision"; do
    test -f "$file" || { echo "FAIL  $file is missing"; exit 1; }
done

expect_failure() {
    local name=$1 says=$2
    shift 2
    if python3 lp/power_compare.py --scenario trained --below-mw 2.8 "$@" > "$scratch/$name.log" 2>&1; then
        cat "$scratch/$name.log"
        echo "FAIL  $name: the comparison passed"
        failed=1
    elif ! grep -q "$says" "$scratch/$name.log"; then
        cat "$scratch/$name.log"
        echo "FAIL  $name: the comparison failed, but not with '$says'"
        failed=1
    else
        echo "PASS  $name: rejected ($(grep -m 1 FAIL "$scratch/$name.log" | cut -c 7-))"
    fi
}

# The product against itself saves nothing
expect_failure same_layout "less than 2.8 mW" --revision "$reference" --revision-def "$reference_def" \
    --reference "$reference" --reference-def "$reference_def"

# A report whose power comes from another run
sed 's/on the run +test=trained/on the run test=workload/' "$revision" > "$scratch/workload.json"
expect_failure other_scenario "not from the trained scenario" --revision "$scratch/workload.json" \
    --revision-def "$revision_def" --reference "$reference" --reference-def "$reference_def"

# The revision's report named as the product's layout
expect_failure other_layout "did not read" --revision "$revision" --revision-def "$reference_def" \
    --reference "$reference" --reference-def "$reference_def"

# A power figure that the printed total does not round to
python3 -c "
import json, sys
report = json.load(open(sys.argv[1]))
report['checks']['power']['figures']['power_mw']['value'] += 0.2
json.dump(report, open(sys.argv[2], 'w'))
" "$revision" "$scratch/figure.json"
expect_failure figure_apart "differs from the total item" --revision "$scratch/figure.json" \
    --revision-def "$revision_def" --reference "$reference" --reference-def "$reference_def"

# A report whose power check failed
python3 -c "
import json, sys
report = json.load(open(sys.argv[1]))
report['checks']['power']['status'] = 'fail'
json.dump(report, open(sys.argv[2], 'w'))
" "$revision" "$scratch/failed.json"
expect_failure failed_check "did not pass" --revision "$scratch/failed.json" --revision-def "$revision_def" \
    --reference "$reference" --reference-def "$reference_def"

# A report without the power check
python3 -c "
import json, sys
report = json.load(open(sys.argv[1]))
del report['checks']['power']
json.dump(report, open(sys.argv[2], 'w'))
" "$revision" "$scratch/no_power.json"
expect_failure no_power_check "no power check" --revision "$scratch/no_power.json" --revision-def "$revision_def" \
    --reference "$reference" --reference-def "$reference_def"

exit $failed
