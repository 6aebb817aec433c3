#!/usr/bin/env bash
# Bench runs on release 1.2 and revision B, streams compared
set -u
cd "$(dirname "$0")/.."

usage() {
    echo "usage: revb/bench_compare.sh --revb DIR --release DIR --out DIR [--extra 'NAME ...'] [--threads N]"
    echo "       [--sim four-state|verilator]"
    exit 1
}

# Read the options
revb_src=""
release_src=""
out=""
extra=""
sim=four-state
threads=${THREADS:-2}
while [ $# -gt 0 ]; do
    case $1 in
        --revb) revb_src=$2; shift 2 ;;
        --release) release_src=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --extra) extra=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --sim) sim=$2; shift 2 ;;
        *) usage ;;
    esac
done
[ -n "$revb_src" ] && [ -n "$release_src" ] && [ -n "$out" ] || usage
case $sim in
    four-state) sim_args=() ;;
    verilator) sim_args=(--sim verilator) ;;
    *) usage ;;
esac
for path in "$revb_src/scripts/bench_runs.sh" "$revb_src/tb/output_stream.sv" "$revb_src/rtl" "$release_src/rtl"; do
    if [ ! -e "$path" ]; then
        echo "BENCH COMPARE FAIL: missing $path"
        exit 1
    fi
done
out=$(realpath -m "$out")
release_rtl=$(realpath "$release_src/rtl")

# List the runs
# The bench and its cases are the revision B copy's for both designs, so
# that only the RTL differs.
runs=$(cd "$revb_src" && python3 -c 'import json; print(" ".join(e.split()[0][len("+test="):] for e in json.load(open("design.json"))["bench"]["plusargs"]))') || exit 1
runs="$runs $extra"
echo "bench compare: runs $runs, simulator $sim"

# Run the bench on both designs
rm -rf "$out"
mkdir -p "$out"
(cd "$revb_src" && THREADS=$threads scripts/bench_runs.sh --level rtl --scatter --shadow --stream "${sim_args[@]}" --runs "$runs" \
    --out "$out/revb" > "$out/revb.log" 2>&1) &
revb_job=$!
(cd "$revb_src" && THREADS=$threads scripts/bench_runs.sh --level rtl --rtl "$release_rtl" --scatter --shadow --stream "${sim_args[@]}" --runs "$runs" \
    --out "$out/release" > "$out/release.log" 2>&1) &
release_job=$!
wait $revb_job
revb_status=$?
wait $release_job
release_status=$?
sed 's/^bench: rtl\( (Verilator)\)*/bench: revision B/' "$out/revb.log"
sed 's/^bench: rtl\( (Verilator)\)*/bench: release 1.2/' "$out/release.log"

# Compare each run's verdicts and stream
failed=0
[ $revb_status -eq 0 ] && [ $release_status -eq 0 ] || failed=1
count=0
for run in $runs; do
    count=$((count + 1))
    verdicts=""
    for design in revb release; do
        if grep -Eq "^bench: rtl( \(Verilator\))? $run PASS" "$out/$design.log"; then
            verdicts+=" PASS"
        else
            verdicts+=" FAIL"
            failed=1
        fi
    done
    revb_stream=$out/revb/$run.stream
    release_stream=$out/release/$run.stream
    if [ ! -s "$revb_stream" ] || [ ! -s "$release_stream" ]; then
        result="stream missing or empty"
        failed=1
    elif cmp -s "$revb_stream" "$release_stream"; then
        result="streams equal, $(wc -l < "$revb_stream") changes"
    else
        first=$(diff "$release_stream" "$revb_stream" | head -n 3 | tr '\n' ' ')
        result="streams differ: $first"
        failed=1
    fi
    read -r revb_verdict release_verdict <<< "$verdicts"
    echo "bench compare: $run: revision B $revb_verdict, release 1.2 $release_verdict, $result"
done

if [ $failed -ne 0 ]; then
    echo "BENCH COMPARE FAIL"
    exit 1
fi
echo "BENCH COMPARE PASS ($count runs, equal streams)"
