#!/usr/bin/env bash
# ============================================================================
# run.sh
# The flat timing script against its bad cases
# ============================================================================
# The reference must pass each session, and each bad case must fail with its
# own message. FLAT_LIB_DIR names the ASAP7 Liberty folder, CHECK_OUT the
# output folder and CHECK_TASKSET an optional CPU pinning.
set -u
cd "$(dirname "$0")/../../.."

cases=tests/cases/flat_timing_bad
out=${CHECK_OUT:-build/checks/bad}/flat_timing
lib_dir=${FLAT_LIB_DIR:?FLAT_LIB_DIR is not set}

# session CHECK MODE CORNER TOP PART TOP_SPEF PART_SPEF NAME
session() {
    FLAT_CHECK=$1 FLAT_MODE=$2 FLAT_CORNER=$3 \
    FLAT_TOP_NETLIST=$cases/$4 FLAT_PART_NETLIST=$cases/$5 \
    FLAT_TOP_SPEF=$cases/$6 FLAT_PART_SPEF=$cases/$7 \
    FLAT_SDC=constraints/tkr_top.sdc FLAT_LIB_DIR=$lib_dir FLAT_OUT=$out/$8 \
        ${CHECK_TASKSET:-} sta -no_splash -no_init -threads 1 -exit scripts/flat_timing.tcl 2>&1
}

failed=0
for run in "timing func SS" "timing func FF" "timing shift SS" "timing shift FF" "skew func FF"; do
    read -r check mode corner <<< "$run"
    if ! output=$(session $check $mode $corner reference_top.v part.v reference_top.spef part.spef \
                          reference_${check}_${mode}_$corner); then
        echo "flat_timing_bad: the reference does not pass $run"
        failed=1
    else
        echo "flat_timing_bad: reference passes: $(tail -n 1 <<< "$output")"
    fi
done

while read -r name check mode corner top part top_spef part_spef expected; do
    output=$(session $check $mode $corner $top $part $top_spef $part_spef $name)
    status=$?
    if [ "$status" -eq 0 ] || ! grep -qF -- "$expected" <<< "$output"; then
        echo "flat_timing_bad: $name was not refused with '$expected' (exit $status)"
        failed=1
    else
        echo "flat_timing_bad: $name refused: $(grep -m1 -F -- "$expected" <<< "$output")"
    fi
done <<'CASES'
setup_miss  timing func SS setup_miss_top.v part.v setup_miss_top.spef part.spef func   SS  setup  WNS   -4208.1 ps
hold_miss   timing func FF hold_miss_top.v  part.v hold_miss_top.spef  part.spef func   FF  hold   WNS    -331.6 ps
skew_miss   skew   func FF hold_miss_top.v  part.v hold_miss_top.spef  part.spef skew  357.7 ps (limit 100)
no_module   timing func SS reference_top.v  no_module_part.v reference_top.spef part.spef tkr_top does not link
unannotated timing func SS reference_top.v  part.v reference_top.spef unannotated_part.spef loaded nets without parasitics: 1
unclocked   timing func SS unclocked_top.v  part.v unclocked_top.spef  part.spef unclocked registers or loops
no_spef     timing func SS reference_top.v  part.v reference_top.spef missing.spef cannot read tests/cases/flat_timing_bad/missing.spef
CASES

if [ "$failed" -ne 0 ]; then
    echo "flat_timing_bad: FAIL"
    exit 1
fi
echo "flat_timing_bad: every bad case was refused"
