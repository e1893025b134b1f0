#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check_faults.sh -- each block check must fail on a damaged input
# ------------------------------------------------------------------------------
# Usage: bash tests/cases/check_faults.sh LAYOUT.def LAYOUT.gds [CHECK ...]
set -uo pipefail

layout=$1
stream=$2
shift 2
selected=("$@")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

wanted() {
    [ ${#selected[@]} -eq 0 ] && return 0
    local name
    for name in "${selected[@]}"; do
        [ "$name" = "$1" ] && return 0
    done
    return 1
}

expect_failure() {
    local name=$1 pattern=$2
    shift 2
    if make --no-print-directory -f scripts/checks.mk "check-$name" CHECKS_BUILD="$work/$name" "$@" \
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

rtl_files=$(tclsh flow/lib/design_json.tcl design.json files | tr "\n" " ")

# Every RVT cell swapped for its SLVT twin
if wanted slvt; then
    sed -E '/^COMPONENTS /,/^END COMPONENTS/ s/_ASAP7_75t_R( |$)/_ASAP7_75t_SL\1/' "$layout" > "$work/slvt.def"
    expect_failure slvt "FAIL SLVT cells are" CHECK_DEF="$work/slvt.def"
fi

# M7 strap pitch cut to a third, by two more straps in each gap
if wanted power-tracks; then
    perl -pe '
        $in = 1 if /^SPECIALNETS /;
        $in = 0 if /^END SPECIALNETS/;
        if ($in && /^(\s*)(?:\+ ROUTED|NEW) M7 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( \3 (\d+) \)\s*$/) {
            for my $k (1, 2) {
                my $x = $3 + $k * 2944;
                $_ .= "$1NEW M7 $2 + SHAPE STRIPE ( $x $4 ) ( $x $5 )\n";
            }
        }
    ' "$layout" > "$work/tracks.def"
    expect_failure power-tracks "FAIL supply straps take .* M7" CHECK_DEF="$work/tracks.def"
fi

# One box on M8 in the top cell
if wanted gds-layers; then
    "${PYTHON_EXE:-python3}" - "$stream" "$work/layers.gds" <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
top.shapes(layout.layer(80, 0)).insert(db.Box(0, 0, 4000, 4000))
layout.write(sys.argv[2])
EOF
    expect_failure gds-layers "has shapes on M8" CHECK_GDS="$work/layers.gds"
fi

# Write legs of every bank pair delayed by two more cycles
if wanted rmw-bound; then
    perl -0pe '
        my ($head, $banks) = /\A(.*?)(\n\s*\/\/ Banks.*)\z/s or die "no bank section\n";
        $banks =~ s/\b(write_enable|write_address|write_data)\b/${1}_late[1]/g;
        $_ = $head . "
  logic [1:0][1:0]   write_enable_late;
  logic [1:0][7:0]   write_address_late;
  logic [1:0][233:0] write_data_late;

  always_ff \@(posedge clk) begin
    write_enable_late  <= {write_enable_late[0], write_enable};
    write_address_late <= {write_address_late[0], write_address};
    write_data_late    <= {write_data_late[0], write_data};
  end
" . $banks;
    ' rtl/bank_pair.sv > "$work/bank_pair.sv"
    expect_failure rmw-bound "FAIL context read to write-back takes" \
        CHECK_RTL="${rtl_files/rtl\/bank_pair.sv/$work/bank_pair.sv}"
fi

# Report valid flop that holds its old value in reset
if wanted four-state; then
    sed -E 's/rpt_valid <= 1.b0;/rpt_valid <= rpt_valid;/' rtl/link_tx.sv > "$work/link_tx.sv"
    expect_failure four-state "were unknown after reset" \
        CHECK_RTL="${rtl_files/rtl\/link_tx.sv/$work/link_tx.sv}"
fi

# Routing of the signal nets stripped, as in a layout before the router
if wanted clock-tree; then
    perl -ne '
        $in = 1 if /^NETS /;
        $in = 0 if /^END NETS/;
        if ($in && /^\s*(\+ ROUTED|NEW) /) {
            print "      ;\n" if /;\s*$/;
            next;
        }
        print;
    ' "$layout" > "$work/clock.def"
    expect_failure clock-tree "no routed signal net" CHECK_DEF="$work/clock.def"
fi

exit $status
