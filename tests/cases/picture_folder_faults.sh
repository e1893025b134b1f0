#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# picture_folder_faults.sh -- make picture refuses another configuration's folder
# ------------------------------------------------------------------------------
# $1 a layout folder built by the low-power revision's rules (build/lp/...).
# Its stamps are copied into scratch folders, so that a guard that lets the
# call through starts no stage in the real folder. Each call is cut off after
# a minute, which no refusal needs.

set -u
source_folder=$1
scratch=build/picture_faults
failed=0

if [ ! -f "$source_folder/stamps/synth.md5" ]; then
    echo "FAIL  $source_folder/stamps/synth.md5 is missing"
    exit 1
fi

expect_refusal() {
    local name=$1 folder=$2 says=$3
    shift 3
    if timeout 60 make --no-print-directory picture BLOCK_BUILD="$folder" "$@" > "$scratch/$name.log" 2>&1; then
        echo "FAIL  $name: make picture passed"
        failed=1
    elif ! grep -q "$says" "$scratch/$name.log"; then
        cat "$scratch/$name.log"
        echo "FAIL  $name: make picture failed, but not with '$says'"
        failed=1
    elif ls "$folder"/1_synth.v > /dev/null 2>&1; then
        echo "FAIL  $name: make picture refused, but synthesized first"
        failed=1
    else
        echo "PASS  $name: refused ($says)"
    fi
}

rm -rf "$scratch"
mkdir -p "$scratch/revision/stamps" "$scratch/other_rules"
cp "$source_folder"/stamps/*.md5 "$scratch/revision/stamps/"
touch "$scratch/other_rules/6_final.def"

# The revision's folder called with the product's defaults
expect_refusal product_call "$scratch/revision" "was built from other inputs"

# The same folder with the revision's design but without its settings
expect_refusal no_settings "$scratch/revision" "folder only: lp/settings.tcl" DESIGN_JSON=lp/design.json

# A folder with a layout made by other rules and no stamps of the flow
expect_refusal other_rules "$scratch/other_rules" "made by other rules"

# A stamp that md5sum did not write
sed -i '1s/^/x/' "$scratch/revision/stamps/synth.md5"
expect_refusal bad_stamp "$scratch/revision" "not a line of md5sum" DESIGN_JSON=lp/design.json \
    FLOW_SETTINGS=lp/settings.tcl

exit $failed
