#!/usr/bin/env bash
# Scan chain flush
set -u
cd "$(dirname "$0")/.."

netlists=()
top=gunnlod_core
models=
report=
out=build/eq/flush
threads=${THREADS:-4}
chains=8
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

# Read the options
while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlists+=("$2"); shift 2 ;;
        --top) top=$2; shift 2 ;;
        --models) models=$2; shift 2 ;;
        --report) report=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        *) echo "usage: scripts/scan_flush.sh --netlist FILE [--netlist FILE ...] --models FILE --report FILE [--top MODULE] [--out DIR]"; exit 1 ;;
    esac
done
if [ ${#netlists[@]} -eq 0 ] || [ -z "$models" ] || [ -z "$report" ]; then
    echo "usage: scripts/scan_flush.sh --netlist FILE [--netlist FILE ...] --models FILE --report FILE [--top MODULE] [--out DIR]"
    exit 1
fi

# Find every input
# Use the project's clock gate model, because its Liberty function is a state
# table.
inputs=(
    "$models"
    tests/scan/sg13g2_slgcp_1.v
    "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "${netlists[@]}"
    tests/scan/gunnlod_scan_flush_tb.sv
)
missing=0
for path in "${inputs[@]}" "$report"; do
    if [ ! -f "$path" ]; then
        echo "scan flush: missing $path"
        missing=1
    fi
done
if [ $missing -ne 0 ]; then
    echo "SCAN FLUSH FAIL: missing inputs"
    exit 1
fi

# Read the chain lengths
# Chain k enters on lk0_d[k] (lk1_d[k-6] from k = 6) and leaves on out_d[k].
mkdir -p "$out"
file_list=$out/files.f
{ echo "+define+FLUSH_TOP=$top"; printf '%s\n' "${inputs[@]}"; } > "$file_list"
total=0
for ((chain = 0; chain < chains; chain++)); do
    if [ $chain -lt 6 ]; then
        port="lk0_d\\[$chain\\]"
    else
        port="lk1_d\\[$((chain - 6))\\]"
    fi
    line=$(grep -E "^scan: chain $chain from $port to out_d\\[$chain\\], [0-9]+ flops" "$report" | tail -n 1)
    length=$(sed -E 's/.*, ([0-9]+) flops.*/\1/' <<< "$line")
    if [ -z "$line" ]; then
        echo "scan flush: chain $chain is missing from $report"
        missing=1
        continue
    fi
    echo "scan flush: chain $chain, $length flops"
    echo "+length_$chain=$length" >> "$file_list"
    total=$((total + length))
done

# Check the report's flop count
flops=$(cat "${netlists[@]}" | grep -E '^ *sg13g2_sdf[a-z0-9_]+ ' | grep -c -v -E '^ *sg13g2_sdf[a-z0-9_]+ +spare_')
spares=$(cat "${netlists[@]}" | grep -c -E '^ *sg13g2_sdf[a-z0-9_]+ +spare_')
# Count the chained spares
chained=$(grep -c -E '^scan: spare spare_[A-Za-z0-9_]+ in chain [0-9]+( as [^ ]+)?$' "$report" || true)
flops=$((flops + chained))
spares=$((spares - chained))
echo "scan flush: $flops scan flops in the netlists ($chained of them used spares), $spares spare flops apart"
if [ "$total" -ne "$flops" ]; then
    echo "scan flush: the report's chains hold $total flops, the netlist $flops scan flops"
    missing=1
fi

# Shift through every chain
log=$out/flush.log
echo "scan flush: $top from ${netlists[*]}, log $log"
start=$SECONDS
tools/simulate.sh "$file_list" gunnlod_scan_flush_tb 1 "$threads" > "$log" 2>&1
status=$?
grep -E '^(shifting|reset|progress|chain|FAULT|scan flush|[0-9]+ passed)' "$log"
echo "scan flush: simulation ended with status $status after $((SECONDS - start)) s"

# Judge the run
if [ $status -ne 0 ] || [ $missing -ne 0 ] || ! grep -q "^$chains passed, 0 failed$" "$log"; then
    echo "SCAN FLUSH FAIL; last lines of $log:"
    tail -n 15 "$log"
    exit 1
fi
echo "SCAN FLUSH PASS: $chains chains"
