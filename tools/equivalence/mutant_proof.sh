#!/usr/bin/env bash
# Mutant against the RTL
set -u

# Read the arguments
# MUTANT_BUDGET_S, where set, replaces the fragment's budget_wall_s.
name=$1
out=$2
threads=${3:-4}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
tests=$root/tests/mutants
patch_file=$tests/$name.patch
fragment=$here/mutants/$name.yaml
budget=${MUTANT_BUDGET_S:-}
if [ -n "$budget" ] && ! [[ $budget =~ ^[1-9][0-9]*$ ]]; then
    echo "mutant-proof: $name: MUTANT_BUDGET_S '$budget' is not a number of seconds"
    exit 4
fi
for file in "$patch_file" "$fragment"; do
    if [ ! -f "$file" ]; then
        echo "mutant-proof: $name: no $file"
        exit 4
    fi
done
top=$(sed -n "s/^verilog_design1_top: '\(.*\)'$/\1/p" "$fragment")
bins=$(sed -n 's/^# NBINS \([0-9][0-9]*\)$/\1/p' "$fragment")
# A proof top that joins units lies beside the patches and is named on a
# line '# SOURCE FILE' of the fragment; both designs read it unchanged.
extra=$(sed -n 's/^# SOURCE \(.*\)$/\1/p' "$fragment")
if [ -n "$extra" ] && [ ! -f "$tests/$extra" ]; then
    echo "mutant-proof: $name: no $tests/$extra"
    exit 4
fi
# A revision B proof reads the RTL copy named on a line '# RTL FOLDER' of the
# fragment, relative to the repository, in place of rtl/.
rtl_dir=$(sed -n 's/^# RTL \(.*\)$/\1/p' "$fragment")
rtl=$root/${rtl_dir:-rtl}
if [ ! -f "$rtl/gunnlod_core.v" ]; then
    echo "mutant-proof: $name: no RTL in $rtl"
    exit 4
fi
if [ -z "$top" ]; then
    echo "mutant-proof: $name: the job fragment names no top"
    exit 4
fi

# Lay out the job folder
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so the job runs in the real folder with its inputs in in/.
mkdir -p "$out"
job=$(realpath "$out")/$name
rm -rf "$job"
mkdir -p "$job/in" "$job/original" "$job/mutant"
cp -r "$rtl" "$job/original/rtl"
cp -r "$rtl" "$job/mutant/rtl"
if ! patch -s -d "$job/mutant" -p1 < "$patch_file"; then
    echo "mutant-proof: $name: the patch does not apply to ${rtl_dir:-rtl}"
    exit 4
fi
if [ -n "$extra" ]; then
    mkdir -p "$job/original/top" "$job/mutant/top"
    cp "$tests/$extra" "$job/original/top/"
    cp "$tests/$extra" "$job/mutant/top/"
fi
if diff -rq "$job/original/rtl" "$job/mutant/rtl" > /dev/null; then
    echo "mutant-proof: $name: the patch changes nothing"
    exit 4
fi

# Write the reference, synthesize the mutant
libraries=("$(realpath "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")")
for macro in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist; do
    libraries+=("$(realpath "$FLOW_HOME/platforms/ihp-sg13g2/lib/${macro}_slow_1p08V_125C.lib")")
done
library_options=()
for library in "${libraries[@]}"; do
    library_options+=(--lib "$library")
done
parameters=()
if [ -n "$bins" ]; then
    parameters=(-G "NBINS=$bins")
fi
sources() {
    echo "$job/$1/rtl/gunnlod_core.v"
    ls "$job/$1"/rtl/gl_*.v
    if [ -n "$extra" ]; then
        echo "$job/$1/top/$extra"
    fi
}
if ! gatesyn ref --top "$top" "${parameters[@]}" "${library_options[@]}" --threads "$threads" \
        --findings "$job/in/original.findings" -o "$job/in/original.v" $(sources original) > "$job/original.log" 2>&1; then
    echo "mutant-proof: $name: the reference was not written"
    tail -n 5 "$job/original.log"
    exit 4
fi
if ! gatesyn --top "$top" "${parameters[@]}" "${library_options[@]}" --threads "$threads" --same-polarity \
        --stages "$job/in/stages" -o "$job/in/mutant.v" $(sources mutant) > "$job/mutant.log" 2>&1; then
    echo "mutant-proof: $name: the mutant was not synthesized"
    tail -n 5 "$job/mutant.log"
    exit 4
fi

# Write the job file
{
    echo "# Mutant $name against the RTL"
    echo "input_paths:"
    echo "  - ['in/original.v', 'in/original.v.boxes']"
    echo "  - ['in/mutant.v', 'in/original.v.boxes']"
    printf "liberty_files: ["
    printf "'%s', " "${libraries[@]:0:${#libraries[@]}-1}"
    printf "'%s']\n" "${libraries[-1]}"
    echo "hints: ['in/stages']"
    if [ -n "$budget" ]; then
        grep -v -e '^#' -e '^budget_wall_s:' "$fragment"
        echo "budget_wall_s: $budget"
    else
        grep -v '^#' "$fragment"
    fi
    echo "threads: $threads"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$job/job.yaml"

# Run the proof
# Only exit 0 is a proof; 1 is a difference, 2 no answer within the budget.
cd "$job" || exit 5
echo "mutant-proof: $name: $top, $(grep -c . "$patch_file") patch lines, job in $job"
start=$SECONDS
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
verdict=$(grep -h 'Verdict:' eqcheck.out | tail -n 1 | sed 's/.*Verdict: //')
echo "mutant-proof: $name: exit $status after $((SECONDS - start)) s: ${verdict:-no verdict line}"
if [ -z "$verdict" ]; then
    tail -n 10 eqcheck.out
fi
if [ $status -eq 0 ] && grep -q '^EQUIVALENT' <<< "$verdict"; then
    echo "mutant-proof: $name PROVED"
    exit 0
fi
echo "mutant-proof: $name NOT PROVED"
exit $((status == 0 ? 1 : status))
