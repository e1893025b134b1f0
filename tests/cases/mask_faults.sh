#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# mask_faults.sh -- the mask change list must catch damaged layouts
# ------------------------------------------------------------------------------
# Usage: bash tests/cases/mask_faults.sh RELEASE.gds LAYER_MAP.lyp
set -uo pipefail

layout=$1
layer_map=$2
python=${PYTHON_EXE:-python3}
mkdir -p build
work=$(mktemp -d build/mask_faults.XXXXXX)
trap 'rm -rf "$work"' EXIT
status=0

# Each case must end on its own MASKS line with the exit status that goes with it
run_case() {
    local name=$1 expected=$2 pattern=$3
    shift 3
    local started=$SECONDS
    "$python" metal/mask_changes.py --layer-map "$layer_map" --out "$work/$name.txt" "$@" > "$work/$name.out" 2>&1
    local result=$?
    local last
    last=$(tail -n 1 "$work/$name.out")
    if [ "$expected" = pass ] && { [ $result -ne 0 ] || [[ $last != "MASKS PASS"* ]]; }; then
        echo "case $name: expected a pass, got exit $result"
        tail -n 3 "$work/$name.out" | sed 's/^/    /'
        status=1
    elif [ "$expected" = fail ] && { [ $result -ne 1 ] || [[ $last != "MASKS FAIL"* ]]; }; then
        echo "case $name: expected a failure, got exit $result"
        tail -n 3 "$work/$name.out" | sed 's/^/    /'
        status=1
    elif ! grep -qE -- "$pattern" "$work/$name.out"; then
        echo "case $name: ended as expected ($expected) without the line ($pattern)"
        tail -n 3 "$work/$name.out" | sed 's/^/    /'
        status=1
    else
        echo "case $name: $expected as expected in $((SECONDS - started)) s"
        grep -E -- "$pattern" "$work/$name.out" | head -n 2 | cut -c1-200 | sed 's/^/    /'
    fi
}

# Writes a copy of the layout with one change, and fails if the change found
# nothing to act on, since an unchanged copy would prove nothing.
damage() {
    "$python" - "$layout" "$work/$1.gds" "$1" <<'EOF'
import sys
import klayout.db as db

source, target, fault = sys.argv[1:4]
layout = db.Layout(True)
layout.read(source)
top = layout.top_cell()
micron = round(1 / layout.dbu)
done = None

if fault == "m3_removed":
    shapes = top.shapes(layout.find_layer(30, 0))
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            done = f"{shape}"
            shapes.erase(shape)
            break

elif fault == "m6_added":
    box = top.bbox()
    center = box.center()
    added = db.Box(center.x, center.y, center.x + 2 * micron, center.y + micron // 10)
    top.shapes(layout.layer(60, 0)).insert(added)
    done = f"{added}"

elif fault == "cell_moved":
    for instance in top.each_inst():
        name = instance.property(1)
        plain = name is not None and str(name).replace("_", "").isalnum()
        if plain and not str(name).startswith("FILLER") and not instance.cell.name.startswith("VIA"):
            instance.transform(db.Trans(db.Vector(micron // 2, 0)))
            done = str(name)
            break

elif fault == "via_moved":
    for instance in top.each_inst():
        if instance.cell.name == "VIA_VIA23":
            instance.transform(db.Trans(db.Vector(0, micron // 10)))
            done = instance.cell.name
            break

elif fault == "empty":
    layout = db.Layout()
    layout.create_cell("empty")
    done = "empty"

if done is None:
    sys.exit(f"{fault}: nothing to change in {source}")
layout.write(target)
print(done)
EOF
}

for fault in m3_removed m6_added cell_moved via_moved empty; do
    if ! damage "$fault" > "$work/$fault.what" 2> "$work/$fault.err"; then
        echo "case $fault: the damaged copy was not written"
        tail -n 3 "$work/$fault.err" | sed 's/^/    /'
        status=1
    fi
done
moved=$(cat "$work/cell_moved.what" 2>/dev/null)

head -c 40000000 "$layout" > "$work/truncated.gds"
{ printf '\x00\x06\x00\x02'; head -c 65536 /dev/zero | tr '\0' 'x'; } > "$work/garbage.gds"

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

run_case self pass '^MASKS PASS 0 layers changed' --before "$layout" --after "$layout"

run_case m3_removed pass '^M3 +30/0 +1 +0 .* changed$' \
    --before "$layout" --after "$work/m3_removed.gds" --allowed M1,M2,M3,M4,M5,V1,V2,V3,V4
run_case m3_not_allowed fail '^MASKS FAIL 1 layer changed, 1 outside the allowed list \(M3\)$' \
    --before "$layout" --after "$work/m3_removed.gds" --allowed M1,M2
run_case m6_added fail '^MASKS FAIL 1 layer changed, 1 outside the allowed list \(M6\)$' \
    --before "$layout" --after "$work/m6_added.gds" --allowed M1,M2,M3,M4,M5,V1,V2,V3,V4

run_case cell_moved fail "^MASKS FAIL .*1 top cell instance changed \\(1 moved\\): moved ${moved:-unknown} " \
    --before "$layout" --after "$work/cell_moved.gds"
run_case via_moved pass '^MASKS PASS [0-9]+ layers? changed' \
    --before "$layout" --after "$work/via_moved.gds" --allowed M1,M2,M3,M4,M5,V1,V2,V3,V4
run_case via_moved_outside fail '^MASKS FAIL [0-9]+ layers? changed, 1 outside the allowed list \(M3\)' \
    --before "$layout" --after "$work/via_moved.gds" --allowed M1,M2,M4,M5,V1,V2,V3,V4

run_case truncated fail '^MASKS FAIL cannot read .*truncated.gds' --before "$layout" --after "$work/truncated.gds"
run_case garbage fail '^MASKS FAIL cannot read .*garbage.gds' --before "$work/garbage.gds" --after "$layout"
run_case text_file fail '^MASKS FAIL .* is not a GDSII stream' --before "$layout" --after "$layer_map"
run_case missing_file fail '^MASKS FAIL cannot read .*absent.gds' --before "$layout" --after "$work/absent.gds"
run_case missing_top fail '^MASKS FAIL .* has no cell no_such_top' \
    --before "$layout" --after "$layout" --top no_such_top
run_case empty fail '^MASKS FAIL neither layout has a layer' --before "$work/empty.gds" --after "$work/empty.gds"
run_case unknown_layer fail '^MASKS FAIL the allowed list names layers the kit does not have: M99' \
    --before "$work/empty.gds" --after "$work/empty.gds" --allowed M1,M99

if [ $status -ne 0 ]; then
    echo "MASK FAULTS FAIL"
    exit 1
fi
echo "MASK FAULTS PASS"
