#!/usr/bin/env bash
# Four-state reset check
set -u
cd "$(dirname "$0")/.."

netlists=()
rtl_dir=rtl
out=build/xcheck
seed=1
threads=${THREADS:-4}
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

# Read the options
while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlists+=("$2"); shift 2 ;;
        --rtl) rtl_dir=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        *) echo "usage: scripts/xcheck.sh [--netlist FILE]... [--rtl DIR] [--out DIR] [--seed N]"; exit 1 ;;
    esac
done

# Find every input
kit_models=(
    "$pdk/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$pdk/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$pdk/sg13g2_io/verilog/sg13g2_io.v"
    "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
)
bench=tests/xcheck/gunnlod_xcheck_tb.sv
mkdir -p "$out"
file_list=$out/files.f
: > "$file_list"
for model in "${kit_models[@]}"; do
    echo "$model" >> "$file_list"
done

if [ ${#netlists[@]} -gt 0 ]; then
    kind=netlist
    name=netlist
    printf '%s\n' "${netlists[@]}" >> "$file_list"

    # Add the pad ring
    if ! grep -q -E '^module gunnlod *\(' "${netlists[@]}"; then
        echo "$rtl_dir/gunnlod.v" >> "$file_list"
    fi
else
    kind=rtl
    name=rtl
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
        | sed "s|^rtl/|$rtl_dir/|" >> "$file_list" || exit 1
fi
echo "$bench" >> "$file_list"

missing=0
while read -r path; do
    if [ ! -f "$path" ]; then
        echo "xcheck: missing $path"
        missing=1
    fi
done < "$file_list"
if [ $missing -ne 0 ]; then
    echo "XCHECK FAIL: missing inputs"
    exit 1
fi

# Simulate from X
log=$out/$name.log
echo "xcheck: $kind run of $(grep -c . "$file_list") files, seed $seed, log $log"
start=$SECONDS
tools/simulate.sh "$file_list" gunnlod_xcheck_tb "$seed" "$threads" > "$log" 2>&1
status=$?
grep -E '^(power-up|before reset|rst_n|checking|shifting|configuration|reading|progress|FAULT|[0-9]+ (headers|unknown)|XCHECK)' "$log"
echo "xcheck: simulation ended with status $status after $((SECONDS - start)) s"

# Judge the run
if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' "$log" || grep -q '^XCHECK FAIL' "$log"; then
    echo "xcheck: FAIL ($kind); last lines of $log:"
    tail -n 15 "$log"
    exit 1
fi
echo "xcheck: PASS ($kind)"
