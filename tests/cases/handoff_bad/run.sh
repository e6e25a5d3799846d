#!/usr/bin/env bash
# ============================================================================
# run.sh
# The hand-off checks against their bad inputs
# ============================================================================
# Bad inputs are written from the real sources into HANDOFF_WORK. The real
# sources must pass, and each bad input must fail with its own message.
set -u
cd "$(dirname "$0")/../../.."

for name in HANDOFF_TOP_RESULTS HANDOFF_PART_VIEWS HANDOFF_LIB_DIR HANDOFF_WORK; do
    if [ -z "${!name:-}" ]; then
        echo "handoff_bad: $name is not set"
        exit 1
    fi
done
top=$HANDOFF_TOP_RESULTS
part=$HANDOFF_PART_VIEWS
work=$HANDOFF_WORK
python=${PYTHON:-python3}
taskset=${HANDOFF_TASKSET:-}
rm -rf "$work"
mkdir -p "$work"

pins() {
    $taskset openroad -python -exit -no_init -threads 1 scripts/handoff_pins.py --odb "$top/6_final.odb" \
        --order "$1" --interface "$2" --pins-out "$work/pins.csv" --east-out "$work/east.csv"
}
netlist() {
    $taskset "$python" scripts/handoff_views.py netlist --top "$top/6_final.v" --part "$1" \
        --lib-dir "$HANDOFF_LIB_DIR" --out "$work/flat.v"
}

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Two neighbouring east pins swapped in the order table
awk -F, 'NR == FNR { if ($1 == "100") a = $0; if ($1 == "101") b = $0; next }
         $1 == "100" { split(b, f, ","); print "100," f[2] "," f[3] "," f[4]; next }
         $1 == "101" { split(a, f, ","); print "101," f[2] "," f[3] "," f[4]; next }
         { print }' flow/tkr_top/east_pins.csv flow/tkr_top/east_pins.csv > "$work/swapped.csv"

# The interface's east-edge table with fp4_flush left out
grep -v '^``fp4_flush``' doc/interface.rst > "$work/no_flush.rst"

# A partition netlist whose module has another name
sed 's/^module tkr_part /module tkr_part_renamed /' "$part/tkr_part.v" > "$work/renamed.v"

# A partition GDS with one shape fewer than the one merged into the top
$taskset "$python" - "$part/tkr_part.gds" "$work/short.gds" <<'PYTHON'
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.read(sys.argv[1])
cell = layout.cell("tkr_part")
for layer in layout.layer_indexes():
    shapes = cell.shapes(layer)
    if shapes.size():
        shapes.erase(next(iter(shapes.each())))
        break
layout.write(sys.argv[2])
PYTHON

# A resolved partition SDC that budgets one port only
cat > "$work/one_port.sdc" <<'SDC'
# one_port.sdc: Mean clock arrival at the registers: 300.0 ps.
create_clock -name clk -period 888.889 [get_ports {clk}]
set_input_delay 460.000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {r/CLK}] [get_ports {act_in_valid[0]}]
set_input_delay 15.000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {r/CLK}] [get_ports {act_in_valid[0]}]
SDC

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
failed=0
if ! pins flow/tkr_top/east_pins.csv doc/interface.rst > "$work/reference_pins.log" 2>&1; then
    cat "$work/reference_pins.log"
    echo "handoff_bad: the pin check does not pass on its own sources"
    failed=1
fi
if ! netlist "$part/tkr_part.v" > "$work/reference_netlist.log" 2>&1; then
    cat "$work/reference_netlist.log"
    echo "handoff_bad: the netlist check does not pass on its own sources"
    failed=1
fi

refused() {
    local name=$1 expected=$2 status=$3 log=$4
    if [ "$status" -eq 0 ] || ! grep -qF -- "$expected" "$log"; then
        cat "$log"
        echo "handoff_bad: $name was not refused with '$expected' (exit $status)"
        failed=1
    else
        echo "handoff_bad: $name refused: $(grep -m1 -F -- "$expected" "$log")"
    fi
}

pins "$work/swapped.csv" doc/interface.rst > "$work/swapped.log" 2>&1
refused swapped.csv "mismatch: order 100: fp4_data[76] on M4 placed, fp4_data[77] on M6" $? "$work/swapped.log"

pins flow/tkr_top/east_pins.csv "$work/no_flush.rst" > "$work/no_flush.log" 2>&1
refused no_flush.rst "fp4_flush is on the east edge but not in the interface's east-edge table" $? "$work/no_flush.log"

netlist "$work/renamed.v" > "$work/renamed.log" 2>&1
refused renamed.v "module tkr_part is defined 0 times" $? "$work/renamed.log"

$taskset "$python" scripts/handoff_views.py gds --gds "$top/6_final.gds" --part-gds "$work/short.gds" \
    --lef "$part/tkr_part.lef" > "$work/short.log" 2>&1
refused short.gds "tkr_part holds" $? "$work/short.log"

$taskset "$python" scripts/handoff_views.py budgets --sdc "$work/one_port.sdc" --lef "$part/tkr_part.lef" \
    --out-sdc "$work/budgets.sdc" --out-csv "$work/budgets.csv" > "$work/one_port.log" 2>&1
refused one_port.sdc "ports without a budget" $? "$work/one_port.log"

make --no-print-directory handoff HANDOFF_PART_VIEWS="$work/none" HANDOFF_DIR="$work/views" \
    > "$work/missing.log" 2>&1
refused "missing views" "handoff: missing $work/none/tkr_part.lef" $? "$work/missing.log"

if [ "$failed" -ne 0 ]; then
    echo "handoff_bad: FAIL"
    exit 1
fi
echo "handoff_bad: every bad input was refused"
