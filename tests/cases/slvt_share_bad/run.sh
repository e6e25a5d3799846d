#!/usr/bin/env bash
# ============================================================================
# run.sh
# The SLVT share check against its bad cases
# ============================================================================
# The reference must pass, and each bad case must fail with its own message.
set -u
cd "$(dirname "$0")/../../.."

cases=tests/cases/slvt_share_bad
failed=0
if ! python3 scripts/slvt_share.py "$cases/reference.v"; then
    echo "slvt_share_bad: reference.v does not pass"
    failed=1
fi

while read -r name expected; do
    output=$(python3 scripts/slvt_share.py "$cases/$name" 2>&1)
    status=$?
    if [ "$status" -eq 0 ] || ! grep -qF -- "$expected" <<< "$output"; then
        echo "slvt_share_bad: $name was not refused with '$expected' (exit $status)"
        failed=1
    else
        echo "slvt_share_bad: $name refused: $(grep -m1 -F -- "$expected" <<< "$output")"
    fi
done <<'CASES'
over_share.v 44.4 %  limit 28 %  FAIL
unknown_cell.v sky_inv_1 is neither an ASAP7 standard cell nor a known macro
garbled.v statement not understood
no_cells.v tkr_part holds no standard cell
missing.v cannot read
CASES

if [ "$failed" -ne 0 ]; then
    echo "slvt_share_bad: FAIL"
    exit 1
fi
echo "slvt_share_bad: every bad case was refused"
