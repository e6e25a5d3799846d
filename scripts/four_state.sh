#!/usr/bin/env bash
# ============================================================================
# four_state.sh
# Icarus four-state check of the control outputs after reset
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
patch_file=
work=$root/build/sims/four_state
while [ $# -gt 0 ]; do
    case $1 in
        --rtl)   rtl=$2; shift 2 ;;
        --patch) patch_file=$2; shift 2 ;;
        --work)  work=$2; shift 2 ;;
        *) echo "four_state: unknown argument $1"; exit 2 ;;
    esac
done
: "${FLOW_HOME:=/opt/orfs/flow}"
kit_ram=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v

for tool in iverilog vvp; do
    command -v $tool > /dev/null || { echo "four_state: FAIL, $tool not found"; exit 1; }
done
for file in "$rtl/tkr_pkg.sv" "$kit_ram"; do
    [ -f "$file" ] || { echo "four_state: FAIL, $file not found"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work/rtl"

# RTL copy, with the patch of a bad case applied to the copy only
cp "$rtl"/*.sv "$work/rtl/"
if [ -n "$patch_file" ]; then
    patch -d "$work/rtl" -p1 --no-backup-if-mismatch < "$patch_file" \
        || { echo "four_state: FAIL, $patch_file does not apply"; exit 1; }
fi

# Icarus rejects the edge-sensitive path without a data source in the kit
# model's specify block, and the block holds only zero delays, so it is
# dropped in a run-time copy.
sed '/^ *specify/,/^ *endspecify/d' "$kit_ram" > "$work/fakeram_256x128.v"

sources=("$work/rtl/tkr_pkg.sv")
for file in "$work"/rtl/*.sv; do
    [ "$(basename "$file")" = tkr_pkg.sv ] || sources+=("$file")
done
sources+=("$root/tb/models/fakeregfile_128x64.sv" "$work/fakeram_256x128.v"
          "$root/tb/models/ICGx1_ASAP7_75t_R.sv" "$root/tb/xstate/tkr_xstate_tb.sv")

# Compile and run
if ! iverilog -g2012 -o "$work/xstate.vvp" -s tkr_xstate_tb "${sources[@]}" > "$work/compile.log" 2>&1; then
    grep -v 'sorry: constant selects' "$work/compile.log" | head -20
    echo "four_state: FAIL, Icarus could not compile the design (log $work/compile.log)"
    exit 1
fi

status=0
timeout 600 vvp -n "$work/xstate.vvp" > "$work/run.log" 2>&1 || status=$?
grep '^four_state:' "$work/run.log" || true
if [ $status -ne 0 ]; then
    echo "four_state: FAIL, vvp ended with status $status (log $work/run.log)"
    exit 1
fi
if grep -q '^four_state: PASS' "$work/run.log" && ! grep -q '^four_state: FAIL' "$work/run.log"; then
    exit 0
fi
grep -q '^four_state: FAIL' "$work/run.log" || echo "four_state: FAIL, no verdict in $work/run.log"
exit 1
