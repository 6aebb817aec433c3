#!/usr/bin/env bash
# Continuous integration checks
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
passed=0
failed=0
failures=()

# Run and count a check
check() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s; last lines:"
        tail -n 25 "build/ci/$name.log"
    fi
}

# Require a verdict line
verdict() {
    local log=$1
    shift
    "$@" > "$log" 2>&1
    local status=$?
    tail -n 3 "$log"
    grep -q -E '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log" && [ $status -eq 0 ]
}

mkdir -p build/ci

check function verdict build/ci/function.out \
    signoff run signoff/gunnlod.toml -j 6 --only lock,design,bench,coverage,mutants --out build/ci/so_function
check reset_xcheck bash scripts/xcheck.sh --out build/ci/xcheck
check scatter_assertion make bench-scatter BENCH_LEVELS=rtl
check core_place make core-place THREADS="$THREADS"
check core_floorplan_targets make core-check-floorplan THREADS="$THREADS"
check core_early verdict build/ci/core_early.out \
    signoff run signoff/gunnlod_core.toml --early build/core/place.def --out build/ci/so_core_early
check chip_early make chip-early THREADS="$THREADS"
check core_equivalence make core-equivalence THREADS="$THREADS"
check core_equivalence_synth make core-equivalence-synth THREADS="$THREADS"
check core_scan_flush make core-scan-flush THREADS="$THREADS"

# Check the ECO sources
check eco_sources make eco-src
check eco_function_chip verdict build/ci/eco_function_chip.out \
    signoff run signoff/gunnlod_eco.toml -j 6 --only lock,design,bench --out build/ci/so_eco_function_chip
check eco_function_core verdict build/ci/eco_function_core.out \
    signoff run signoff/gunnlod_core_eco.toml -j 6 --only lock,design,bench --out build/ci/so_eco_function_core
check eco_bench_rtl make eco-bench ECO_BENCH_LEVEL=rtl

# Check revision B against release 1.2
check revb_bench_compare make revb-bench-compare
check revb_equivalence make revb-equivalence THREADS="$THREADS"
check revb_equivalence_units make revb-equivalence-units THREADS="$THREADS"

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
