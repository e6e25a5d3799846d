#!/usr/bin/env bash
# ============================================================================
# run.sh
# The partition floorplan check against its bad cases
# ============================================================================
# The reference must pass, and each bad case must fail with its own breach.
set -u
cd "$(dirname "$0")/../../.."

cases=tests/cases/floorplan_part_bad
check() {
    python3 scripts/check_floorplan.py --level part --def "$cases/$1" --lef "$cases/cells.lef" --config "$2"
}

failed=0
if ! check reference.def flow/tkr_part/config.mk > /dev/null; then
    echo "floorplan_part_bad: reference.def does not pass"
    failed=1
fi

# Each line gives the DEF, the settings (- for the flow's own) and the breach.
while read -r name config expected; do
    label=$name
    if [ "$config" = "-" ]; then
        config=flow/tkr_part/config.mk
    else
        label="$name with $config"
        config="$cases/$config"
    fi
    output=$(check "$name" "$config")
    status=$?
    if [ "$status" -eq 0 ] || ! grep -qF -- "$expected" <<< "$output"; then
        echo "floorplan_part_bad: $label was not refused with '$expected' (exit $status)"
        failed=1
    else
        echo "floorplan_part_bad: $label refused: $(grep -m1 -F -- "$expected" <<< "$output")"
    fi
done <<'CASES'
pin_wrong_side.def - ports off their edge, first ['bank_out_data[0] (east)']
pin_wrong_layer.def - port act_in_data[0] is on M5, pins of the west edge are on M4 or M6
macro_mirrored.def - the east macro of the weight pair, is placed R0, it must be MY
macro_off_south.def - stands 5.94 um above the south edge of the core
macro_at_west_edge.def - 0.43 um of rows between the SRAMs and the west edge
cell_in_keepout.def - 1 fixed cells inside the 2.0 x 2.0 um keep-out of an SRAM, first ['g_bank_0_clock_buffer']
row_in_keepout.def - rows inside the 2.0 x 2.0 um keep-out of an SRAM
dense.def - of the free rows, PLACE_DENSITY is 60%
outline_changed.def - die 85.968 x 135.000 um is not the frozen outline 85.968 x 138.240 um
chain_broken.def - the chain from scan_in[0] stops at u_stage.act_q_0/QN
chain_ends_on_reset.def - the chain from scan_in[1] ends on rst_n_q
reference.def layer_setting/config.mk MAX_ROUTING_LAYER is M7, the part level routes up to M6
reference.def clock_layer_setting/config.mk MIN_CLK_ROUTING_LAYER is M7, outside M2 to M6
truncated.def - cannot judge
CASES

if [ "$failed" -ne 0 ]; then
    echo "floorplan_part_bad: FAIL"
    exit 1
fi
echo "floorplan_part_bad: every bad case was refused"
