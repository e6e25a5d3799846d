#!/usr/bin/env bash
# ============================================================================
# run.sh
# The IR sum check against its bad cases
# ============================================================================
# The reference pair must pass, and each bad case must fail with its own message.
set -u
cd "$(dirname "$0")/../../.."

cases=tests/cases/ir_sum_bad
failed=0
if ! python3 scripts/ir_sum.py --partition "$cases/part_report.json" --top "$cases/top_report.json"; then
    echo "ir_sum_bad: the reference pair does not pass"
    failed=1
fi

while read -r partition top expected; do
    output=$(python3 scripts/ir_sum.py --partition "$cases/$partition" --top "$cases/$top" 2>&1)
    status=$?
    if [ "$status" -eq 0 ] || ! grep -qF -- "$expected" <<< "$output"; then
        echo "ir_sum_bad: $partition + $top was not refused with '$expected' (exit $status)"
        failed=1
    else
        echo "ir_sum_bad: $partition + $top refused: $(grep -m1 -F -- "$expected" <<< "$output")"
    fi
done <<'CASES'
part_report.json top_over.json 3.17 %  limit 3 %  FAIL
part_report.json top_early.json holds no ir check (left out of the run)
part_report.json top_no_figure.json the ir check (error) gave no ir_drop_pct
part_report.json broken.json is not JSON
part_report.json missing.json cannot read
top_report.json top_report.json both reports are of tkr_top
CASES

if [ "$failed" -ne 0 ]; then
    echo "ir_sum_bad: FAIL"
    exit 1
fi
echo "ir_sum_bad: every bad case was refused"
