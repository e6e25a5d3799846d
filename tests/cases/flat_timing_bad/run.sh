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

# session CHECK MODE CORNER TOP PART TOP_SPEF PART_SPEF NAME [BUDGETS]
session() {
    FLAT_CHECK=$1 FLAT_MODE=$2 FLAT_CORNER=$3 \
    FLAT_TOP_NETLIST=$cases/$4 FLAT_PART_NETLIST=$cases/$5 \
    FLAT_TOP_SPEF=$cases/$6 FLAT_PART_SPEF=$cases/$7 \
    FLAT_SDC=constraints/tkr_top.sdc FLAT_BUDGETS=$cases/${9:-budgets.csv} \
    FLAT_LIB_DIR=$lib_dir FLAT_OUT=$out/$8 \
        ${CHECK_TASKSET:-} sta -no_splash -no_init -threads 1 -exit scripts/flat_timing.tcl 2>&1
}

# refused NAME EXPECTED STATUS OUTPUT
refused() {
    if [ "$3" -eq 0 ] || ! grep -qF -- "$2" <<< "$4"; then
        echo "flat_timing_bad: $1 was not refused with '$2' (exit $3)"
        failed=1
    else
        echo "flat_timing_bad: $1 refused: $(grep -m1 -F -- "$2" <<< "$4")"
    fi
}

failed=0
for run in "timing func SS" "timing func FF" "timing shift SS" "timing shift FF" "skew func FF" \
           "budgets func SS" "budgets func FF"; do
    read -r check mode corner <<< "$run"
    if ! output=$(session $check $mode $corner reference_top.v part.v reference_top.spef part.spef \
                          reference_${check}_${mode}_$corner); then
        echo "flat_timing_bad: the reference does not pass $run"
        failed=1
    else
        sed "s/^/flat_timing_bad: reference passes: /" $out/reference_${check}_${mode}_$corner/summary.txt || failed=1
    fi
done

while read -r name check mode corner top part top_spef part_spef expected; do
    output=$(session $check $mode $corner $top $part $top_spef $part_spef $name)
    refused $name "$expected" $? "$output"
done <<'CASES'
setup_miss  timing func SS setup_miss_top.v part.v setup_miss_top.spef part.spef func   SS  setup  WNS   -4208.1 ps
hold_miss   timing func FF hold_miss_top.v  part.v hold_miss_top.spef  part.spef func   FF  hold   WNS    -331.6 ps
hold_func   timing func SS hold_only_miss_top.v part.v hold_only_miss_top.spef part.spef func   SS  hold   WNS     -64.8 ps
hold_shift  timing shift SS hold_only_miss_top.v part.v hold_only_miss_top.spef part.spef shift  SS  hold   WNS     -64.8 ps
skew_miss   skew   func FF hold_miss_top.v  part.v hold_miss_top.spef  part.spef skew  357.7 ps (limit 100)
no_module   timing func SS reference_top.v  no_module_part.v reference_top.spef part.spef tkr_top does not link
unannotated timing func SS reference_top.v  part.v reference_top.spef unannotated_part.spef loaded nets without parasitics: 1
unclocked   timing func SS unclocked_top.v  part.v unclocked_top.spef  part.spef unclocked registers or loops
no_spef     timing func SS reference_top.v  part.v reference_top.spef missing.spef cannot read tests/cases/flat_timing_bad/missing.spef
CASES

# The skew search with clock gate enables counted is printed, not judged, so
# it passes where the held figure fails; an unknown kind of sink is refused.
if output=$(FLAT_SKEW_SINKS=gates session skew func FF hold_miss_top.v part.v hold_miss_top.spef part.spef \
                skew_gates) && grep -qF "INFO" <<< "$output"; then
    echo "flat_timing_bad: gate skew is printed: $(tail -n 1 <<< "$output")"
else
    echo "flat_timing_bad: the gate skew session did not end with INFO"
    failed=1
fi
output=$(FLAT_SKEW_SINKS=bogus session skew func FF reference_top.v part.v reference_top.spef part.spef skew_sinks)
refused skew_sinks "FLAT_SKEW_SINKS is bogus, not registers or gates" $? "$output"

# Budget tables on the reference design
while read -r name corner budgets expected; do
    output=$(session budgets func $corner reference_top.v part.v reference_top.spef part.spef $name $budgets)
    refused $name "$expected" $? "$output"
done <<'CASES'
over_budget  SS over_budgets.csv       worst margin   -86.3 ps at u_part_0/act_in_data[0]      1 over
early_budget SS early_budgets.csv      min       2 ports       2 judged  worst margin   -46.3 ps at u_part_0/act_in_data[0]      1 over
unknown_port SS unknown_budgets.csv    act_in_data[1] of tests/cases/flat_timing_bad/unknown_budgets.csv is not a pin of u_part_0
unbudgeted   FF unbudgeted_budgets.csv act_out_data[0] of u_part_0 has no budget
no_budgets   SS missing.csv            cannot read tests/cases/flat_timing_bad/missing.csv
CASES

if [ "$failed" -ne 0 ]; then
    echo "flat_timing_bad: FAIL"
    exit 1
fi
echo "flat_timing_bad: every bad case was refused"
