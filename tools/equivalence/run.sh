#!/usr/bin/env bash
# Equivalence check run
set -u

# Read the job folder
# eqcheck refuses a path through a symbolic link, so it runs in the real
# folder, with its inputs in in/.
job_dir=$(realpath "$1")
name=$2
cd "$job_dir" || exit 5

# Run the job
echo "eqcheck: $name in $job_dir"
start=$SECONDS
eqcheck --config job.yaml 2>&1 | tee eqcheck.out | grep --line-buffered 'search is at work' | sed -u "s/^eqcheck: /eqcheck: $name: /"
status=${PIPESTATUS[0]}
elapsed=$((SECONDS - start))

# Print the verdict
# Only exit 0 is a proof; 2 is no answer within the budget.
verdict=$(grep -h 'Verdict:' eqcheck.out | tail -n 1 | sed 's/.*Verdict: //')
if [ -z "$verdict" ]; then
    verdict="none, last lines of $job_dir/eqcheck.out:"
    tail -n 10 eqcheck.out
fi
echo "eqcheck: $name: exit $status after $elapsed s: $verdict"

# Print how far the stages served
if [ -f report.json ]; then
    echo "eqcheck: $name: $(python3 -c 'import json; print(json.load(open("report.json")).get("hints", ""))')"
fi
if [ $status -ne 0 ] || ! grep -q '^EQUIVALENT' <<< "$verdict"; then
    echo "eqcheck: $name FAIL"
    exit $((status == 0 ? 1 : status))
fi
echo "eqcheck: $name PASS"
