#!/usr/bin/env bash
# Bench runs on release 1.2 and revision B, streams compared
set -u
cd "$(dirname "$0")/.."

usage() {
    echo "usage: revb/bench_compare.sh --revb DIR --release DIR --out DIR [--extra 'NAME ...'] [--threads N]"
    echo "       [--sim four-state|verilator] [--runs 'NAME ...'] [--running-run NAME]"
    exit 1
}

# Read the options
revb_src=""
release_src=""
out=""
extra=""
only=""
sim=four-state
running_run=drops
threads=${THREADS:-2}
while [ $# -gt 0 ]; do
    case $1 in
        --revb) revb_src=$2; shift 2 ;;
        --release) release_src=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --extra) extra=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --sim) sim=$2; shift 2 ;;
        --runs) only=$2; shift 2 ;;
        --running-run) running_run=$2; shift 2 ;;
        *) usage ;;
    esac
done
[ -n "$revb_src" ] && [ -n "$release_src" ] && [ -n "$out" ] || usage
case $sim in
    four-state) sim_args=() ;;
    verilator) sim_args=(--sim verilator) ;;
    *) usage ;;
esac
for path in "$revb_src/scripts/bench_runs.sh" "$revb_src/tb/output_stream.sv" "$revb_src/tb/hist_running.sv" "$revb_src/rtl" "$release_src/rtl"; do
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
if [ -n "$only" ]; then
    runs=$only
fi
if ! grep -qw -- "$running_run" <<< "$runs"; then
    echo "BENCH COMPARE FAIL: $running_run is not among the runs"
    exit 1
fi
echo "bench compare: runs $runs, simulator $sim"
echo "bench compare: u_hist.running[8] must be set in $running_run"

# Run the bench on both designs
rm -rf "$out"
mkdir -p "$out"
(cd "$revb_src" && THREADS=$threads scripts/bench_runs.sh --level rtl --scatter --shadow --stream --hist-running "${sim_args[@]}" --runs "$runs" \
    --out "$out/revb" > "$out/revb.log" 2>&1) &
revb_job=$!
(cd "$revb_src" && THREADS=$threads scripts/bench_runs.sh --level rtl --rtl "$release_rtl" --scatter --shadow --stream --hist-running "${sim_args[@]}" --runs "$runs" \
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

    # Read the histogram probe
    # Bit 8 of the prefix sum is set only after 256 hits in one slice.
    counts=""
    for design in revb release; do
        line=$(sed -n 's/^u_hist.running\[8\] rises \([0-9]*\) cycles \([0-9]*\)$/\1 \2/p' "$out/$design/$run.running" 2>/dev/null)
        if [ -z "$line" ]; then
            counts+=" missing"
            failed=1
            continue
        fi
        read -r rises cycles <<< "$line"
        counts+=" $rises/$cycles"
        if [ "$run" = "$running_run" ] && [ "$rises" -eq 0 ]; then
            echo "bench compare: $run: u_hist.running[8] never set in $design"
            failed=1
        fi
    done
    read -r revb_count release_count <<< "$counts"
    echo "bench compare: $run: u_hist.running[8] rises/cycles set, revision B $revb_count, release 1.2 $release_count"
done

if [ $failed -ne 0 ]; then
    echo "BENCH COMPARE FAIL"
    exit 1
fi
echo "BENCH COMPARE PASS ($count runs, equal streams)"
