#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# floorplan_faults.sh -- the floorplan check must fail on damaged layouts
# ------------------------------------------------------------------------------
set -uo pipefail

placed=$1
chains=$2
shift 2
settings=("$@")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

expect_failure() {
    local name=$1 file=$2 pattern=$3
    if python3 scripts/check_floorplan.py --def "$file" --setup "${settings[@]}" --chains "$chains" > "$work/$name.log" 2>&1; then
        echo "fault $name: the check passed a damaged layout"
        status=1
    elif ! grep -q "$pattern" "$work/$name.log"; then
        echo "fault $name: the check failed without naming it ($pattern)"
        status=1
    else
        echo "fault $name: caught"
    fi
}

# Lane pin moved to the north edge
sed -E '/^ *- ant3_tag\[5\] /,/;/ s/(PLACED|FIXED) \( ([0-9]+) [0-9]+ \)/\1 ( \2 620000 )/' "$placed" > "$work/pin.def"
expect_failure pin "$work/pin.def" "pins: ant3_tag"

# Bank turned so that its pins face away from the channel
bank=$(grep -m1 -E "fakeram7_256x256 \+ (PLACED|FIXED)" "$placed" | awk '{print $2}')
sed -E "/^ *- ${bank//[\[\]\\]/.} fakeram7_256x256/ s/\) (FN|N) ;/) S ;/" "$placed" > "$work/orient.def"
expect_failure orient "$work/orient.def" "macros: pair"

# Chain cut between two flops
net=$(grep -m1 -E "^ *- \S+ \( \S+ QN \) .*\( \S+ SI \)" "$placed" | awk '{print $2}')
sed -E "/^ *- ${net} \(/ s/\( (\S+) SI \)//" "$placed" > "$work/chain.def"
expect_failure chain "$work/chain.def" "chains: chain"

# Supply strap on M8
sed -E '0,/NEW M7 / s/NEW M7 /NEW M8 /' "$placed" > "$work/layer.def"
expect_failure layer "$work/layer.def" "layers: supply wires"

exit $status
