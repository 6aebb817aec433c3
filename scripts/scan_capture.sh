#!/usr/bin/env bash
# Scan capture check
set -u
cd "$(dirname "$0")/.."

netlist=
models=
report=
out=build/scan_capture
seed=1
flip=
threads=${THREADS:-4}
design=designs/gunnlod_core.json
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
usage="usage: scripts/scan_capture.sh --netlist FILE --models FILE --report FILE [--out DIR] [--seed N] [--flip CHAIN:POSITION] [--design JSON]"

# Read the options
while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist=$2; shift 2 ;;
        --models) models=$2; shift 2 ;;
        --report) report=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        --flip) flip=$2; shift 2 ;;
        --design) design=$2; shift 2 ;;
        *) echo "$usage"; exit 1 ;;
    esac
done
if [ -z "$netlist" ] || [ -z "$models" ] || [ -z "$report" ]; then
    echo "$usage"
    exit 1
fi

# Find every input
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
models_common=(
    "$models"
    tests/scan/sg13g2_slgcp_1.v
    "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
)
missing=0
for path in "${models_common[@]}" "$netlist" "$report" $rtl tests/scan/gunnlod_scan_capture_tb.sv; do
    if [ ! -f "$path" ]; then
        echo "scan capture: missing $path"
        missing=1
    fi
done
if [ $missing -ne 0 ]; then
    echo "SCAN CAPTURE FAIL: missing inputs"
    exit 1
fi

# Trace chains, draw pattern
rm -rf "$out"
mkdir -p "$out"
if ! python3 scripts/scan_capture.py prepare --netlist "$netlist" --report "$report" --out "$out" --seed "$seed"; then
    echo "SCAN CAPTURE FAIL: the chains could not be traced"
    exit 1
fi

# Predict the RTL capture
{ echo "+incdir+$out"; echo "+define+CAPTURE_RTL"; printf '%s\n' "${models_common[@]}" $rtl tests/scan/gunnlod_scan_capture_tb.sv; } > "$out/rtl.f"
start=$SECONDS
tools/simulate.sh "$out/rtl.f" gunnlod_scan_capture_tb "$seed" "$threads" > "$out/rtl.log" 2>&1
rtl_status=$?
grep -E '^scan capture' "$out/rtl.log"
echo "scan capture: RTL simulation ended with status $rtl_status after $((SECONDS - start)) s"

# Shift, capture and unload
{ cat "$out/lengths.f"; printf '%s\n' "${models_common[@]}" "$netlist" tests/scan/gunnlod_scan_capture_tb.sv; } > "$out/netlist.f"
start=$SECONDS
tools/simulate.sh "$out/netlist.f" gunnlod_scan_capture_tb "$seed" "$threads" > "$out/netlist.log" 2>&1
netlist_status=$?
grep -E '^scan capture' "$out/netlist.log"
echo "scan capture: netlist simulation ended with status $netlist_status after $((SECONDS - start)) s"

# Judge the run
if [ $rtl_status -ne 0 ] || [ $netlist_status -ne 0 ]; then
    echo "SCAN CAPTURE FAIL; last lines of the simulation logs:"
    tail -n 10 "$out/rtl.log" "$out/netlist.log"
    exit 1
fi
python3 scripts/scan_capture.py judge --out "$out" ${flip:+--flip "$flip"} > "$out/judge.log" 2>&1
status=$?
cat "$out/judge.log"
if [ $status -ne 0 ]; then
    echo "SCAN CAPTURE FAIL"
    exit 1
fi
echo "SCAN CAPTURE PASS: $(grep -c '^chain .*: pass$' "$out/judge.log") chains"
