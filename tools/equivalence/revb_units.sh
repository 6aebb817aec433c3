#!/usr/bin/env bash
# Revision B unit proofs
set -u

usage() {
    echo "usage: tools/equivalence/revb_units.sh --revb DIR --release DIR --out DIR --nbins N --units 'NAME:MODULE:PARAMETERS:CLOCKS ...'"
    exit 1
}

# Read the options
revb_rtl=""
release_rtl=""
out=""
nbins=""
units=""
while [ $# -gt 0 ]; do
    case $1 in
        --revb) revb_rtl=$2; shift 2 ;;
        --release) release_rtl=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --nbins) nbins=$2; shift 2 ;;
        --units) units=$2; shift 2 ;;
        *) usage ;;
    esac
done
[ -n "$revb_rtl" ] && [ -n "$release_rtl" ] && [ -n "$out" ] && [ -n "$nbins" ] && [ -n "$units" ] || usage
: "${SLOW_LIB_FILES:?}" "${THREADS:?}"

# Take every RTL file but the chip's top
revb_files=$(ls "$revb_rtl"/*.v | grep -v '/gunnlod\.v$')
release_files=$(ls "$release_rtl"/*.v | grep -v '/gunnlod\.v$')
lib_args=()
libraries=""
for lib in $SLOW_LIB_FILES; do
    lib_args+=(--lib "$lib")
    libraries+="'$(realpath "$lib")', "
done

summary=()
failed=0
for entry in $units; do
    IFS=: read -r name module parameters clocks <<< "$entry"
    parameters=${parameters//,/ }
    parameters=${parameters//@NBINS@/$nbins}
    clocks=${clocks//,/, }
    job=$out/revb_unit_$name
    echo "eqcheck: unit $name: module $module${parameters:+, $parameters}, clocks $clocks"
    rm -rf "$job"
    mkdir -p "$job/in"
    start=$SECONDS

    # Synthesize revision B's unit alone
    if ! UNIT=$module UNIT_DIR=$job/synth UNIT_PARAMETERS="$parameters" RTL_FILES="$(echo $revb_files)" \
            gatesyn tools/synth_unit.tcl > "$job/synth.log" 2>&1; then
        tail -n 10 "$job/synth.log"
        summary+=("$name: synthesis failed, see $job/synth.log")
        failed=1
        continue
    fi

    # Write release 1.2's unit as the reference
    defines=()
    for parameter in $parameters; do
        defines+=(-G "$parameter")
    done
    if ! gatesyn ref --top "$module" "${defines[@]}" "${lib_args[@]}" --threads "$THREADS" \
            --findings "$job/in/ref.findings" -o "$job/in/ref.v" $release_files > "$job/ref.log" 2>&1; then
        tail -n 10 "$job/ref.log"
        summary+=("$name: reference failed, see $job/ref.log")
        failed=1
        continue
    fi

    # Give the reference revision B's scan_en input where it lacks one
    # Release 1.2's gl_afifo and gl_coinc have no such port, and eqcheck refuses
    # a port of one design alone. The added input drives nothing.
    if ! grep -q '^  input scan_en;$' "$job/in/ref.v"; then
        sed -i -e "2s/^module $module(/module $module(scan_en, /" -e '2a\  input scan_en;' "$job/in/ref.v"
        grep -q '^  input scan_en;$' "$job/in/ref.v" || { summary+=("$name: scan_en not added to the reference"); failed=1; continue; }
        echo "eqcheck: unit $name: scan_en added to the reference as an unread input"
    fi

    # Write the job
    cp "$job/synth/$module.v" "$job/in/netlist.v"
    cp -r "$job/synth/stages" "$job/in/stages"
    sed -e "s|@LIBERTY@|${libraries%, }|" -e "s|@THREADS@|$THREADS|" -e "s|@TOP@|$module|g" -e "s|@CLOCKS@|$clocks|" \
        tools/equivalence/revb_unit_job.yaml > "$job/job.yaml"

    # Run the proof
    tools/equivalence/run.sh "$job" "revb_unit_$name"
    status=$?
    seconds=$((SECONDS - start))
    gates=$(grep -c '^ *sg13g2_slgcp_1 ' "$job/in/netlist.v")
    release_gates=$(grep -c '^ *sg13g2_slgcp_1 ' "$job/in/ref.v")
    figures=$(python3 - "$job/report.json" "$release_gates" <<'FIGURES' 2>/dev/null
import json
import sys

report = json.load(open(sys.argv[1]))
registers = report["registers"]
dropped = registers["unpaired"][0] - int(sys.argv[2])
print("%d registers paired, %d of release 1.2 without a partner" % (registers["paired"], dropped))
FIGURES
)
    figures="$gates clock gates ($((gates - release_gates)) new)${figures:+, $figures}"
    case $status in
        0) verdict="decided equal (exit 0)" ;;
        1) verdict="not equal (exit 1)"; failed=1 ;;
        2) verdict="undecided (exit 2)"; failed=1 ;;
        *) verdict="no verdict (exit $status)"; failed=1 ;;
    esac
    summary+=("$name: $verdict in $seconds s, $figures")
done

# Print one line for each unit
for line in "${summary[@]}"; do
    echo "revb-equivalence-units: $line"
done
if [ $failed -ne 0 ]; then
    echo "revb-equivalence-units: FAIL"
    exit 1
fi
echo "revb-equivalence-units: PASS (${#summary[@]} units decided equal)"
