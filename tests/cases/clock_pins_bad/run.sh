#!/usr/bin/env bash
# ============================================================================
# run.sh
# The clock pin check against its bad cases
# ============================================================================
# The reference must pass, and each bad case must fail with every message
# listed for it. CHECK_LIB_DIR names the ASAP7 Liberty folder.
set -u
cd "$(dirname "$0")/../../.."

cases=tests/cases/clock_pins_bad
lib_dir=${CHECK_LIB_DIR:?CHECK_LIB_DIR is not set}

# Only the libraries of the cells that the cases use
liberty=()
for name in asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib \
            asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz \
            fakeram_256x128.lib; do
    liberty+=(--liberty "$lib_dir/$name")
done

check() {
    python3 scripts/check_clock_pins.py "${liberty[@]}" "$cases/$1" 2>&1
}

failed=0
if ! output=$(check reference.v); then
    echo "clock_pins_bad: reference.v does not pass"
    echo "$output"
    failed=1
else
    echo "clock_pins_bad: reference passes: $(tail -n 1 <<< "$output")"
fi

while read -r name expected; do
    output=$(check "$name")
    status=$?
    if [ "$status" -eq 0 ] || ! grep -qF -- "$expected" <<< "$output"; then
        echo "clock_pins_bad: $name was not refused with '$expected' (exit $status)"
        failed=1
    else
        echo "clock_pins_bad: $name refused: $(grep -m1 -F -- "$expected" <<< "$output")"
    fi
done <<'CASES'
open_clock.v clone_1_u_gate.u_icg (ICGx1_ASAP7_75t_R) CLK is unconnected
open_clock.v q_reg[2]$_DFF_P_ (DFFHQNx1_ASAP7_75t_L) CLK is tied to 0 by TIELOx1_ASAP7_75t_L tie_low
open_clock.v tkr_part   FAIL  2 faults
idle_gate.v u_gate.u_icg (ICGx1_ASAP7_75t_R) GCLK drives nothing (net idle_clk)
idle_gate.v q_reg[0]$_DFF_P_ (DFFHQNx1_ASAP7_75t_L) CLK is tied to 1 by TIEHIx1_ASAP7_75t_L tie_high (through high_inverter, high_buffer)
idle_gate.v q_reg[1]$_DFF_P_ (DFFHQNx1_ASAP7_75t_L) CLK is tied to 1
idle_gate.v memory u_ram (fakeram_256x128) clk net ram_clk has no driver
idle_gate.v tkr_part   FAIL  4 faults
garbled.v garbled.v:13: expected ), found ','
empty.v empty netlist
unknown_cell.v masters not in the Liberty files: sky130_fd_sc_hd__dfxtp_1
no_clock.v tkr_part holds no cell with a clock pin
missing.v cannot read
CASES

if [ "$failed" -ne 0 ]; then
    echo "clock_pins_bad: FAIL"
    exit 1
fi
echo "clock_pins_bad: every bad case was refused"
