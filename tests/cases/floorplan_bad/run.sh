#!/usr/bin/env bash
# ============================================================================
# run.sh
# The floorplan check against its bad cases
# ============================================================================
# The reference must pass, and each bad case must fail with its own breach.
set -u
cd "$(dirname "$0")/../../.."

cases=tests/cases/floorplan_bad
check() {
    python3 scripts/check_floorplan.py --level top --def "$cases/$1" --lef "$cases/cells.lef" \
        --config flow/tkr_top/config.mk --setup flow/tkr_top/setup.tcl
}

failed=0
if ! check reference.def > /dev/null; then
    echo "floorplan_bad: reference.def does not pass"
    failed=1
fi

while read -r name expected; do
    output=$(check "$name")
    status=$?
    if [ "$status" -eq 0 ] || ! grep -qF -- "$expected" <<< "$output"; then
        echo "floorplan_bad: $name was not refused with '$expected' (exit $status)"
        failed=1
    else
        echo "floorplan_bad: $name refused: $(grep -m1 -F -- "$expected" <<< "$output")"
    fi
done <<'CASES'
copy_mirrored.def u_part_5 is placed MX
copy_off_grid.def u_part_2 origin (205.872, 4.032) is off the 192 nm grid
wide_channel.def middle channel at column 0 is 14.376 um
pin_wrong_side.def ports off their edge, first ['fp4_valid (east)']
cell_in_halo.def cells inside the 1.08 um halo
chain_broken.def the chain from scan_in[17] stops after 1 flops
truncated.def cannot judge
CASES

if [ "$failed" -ne 0 ]; then
    echo "floorplan_bad: FAIL"
    exit 1
fi
echo "floorplan_bad: every bad case was refused"
