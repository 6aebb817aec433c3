#!/usr/bin/env bash
# Merge mutant by property-directed reachability
set -u

# Read the arguments
# A name ending in _func holds scan_en at 0, as the equivalence job of that
# name does; any other leaves scan_en free.
name=$1
out=$2
timeout_s=${MUTANT_SBY_TIMEOUT:-5400}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
patch_file=$root/tests/mutants/$name.patch
miter=$root/tests/mutants/miter_merge.sv
clock_gate=$root/tests/scan/sg13g2_slgcp_1.v
for file in "$patch_file" "$miter" "$clock_gate"; do
    if [ ! -f "$file" ]; then
        echo "mutant-sby: $name: no $file"
        exit 4
    fi
done
if [ "$(grep '^+++ ' "$patch_file" | sort -u)" != "+++ b/rtl/gl_merge.v" ]; then
    echo "mutant-sby: $name: the patch must change rtl/gl_merge.v alone"
    exit 4
fi
defines=""
claim="scan_en free"
case $name in
    *_func) claim="scan_en held at 0" ;;
    *) defines="-DSCAN_FREE" ;;
esac

# Write both units
mkdir -p "$out"
job=$(realpath "$out")/$name
rm -rf "$job"
mkdir -p "$job/src" "$job/mutant"
cp -r "$root/rtl" "$job/mutant/rtl"
if ! patch -s -d "$job/mutant" -p1 < "$patch_file"; then
    echo "mutant-sby: $name: the patch does not apply to rtl/"
    exit 4
fi
if cmp -s "$root/rtl/gl_merge.v" "$job/mutant/rtl/gl_merge.v"; then
    echo "mutant-sby: $name: the patch changes nothing"
    exit 4
fi
sed 's/^module gl_merge (/module gl_merge_orig (/' "$root/rtl/gl_merge.v" > "$job/src/gl_merge_orig.v"
sed 's/^module gl_merge (/module gl_merge_mut (/' "$job/mutant/rtl/gl_merge.v" > "$job/src/gl_merge_mut.v"
for module in gl_merge_orig gl_merge_mut; do
    if ! grep -q "^module $module (" "$job/src/$module.v"; then
        echo "mutant-sby: $name: no module $module written"
        exit 4
    fi
done
cp "$root/rtl/gl_ckgate.v" "$clock_gate" "$miter" "$job/src/"

# Write the job
# multiclock puts the clock gates' latches and the asynchronous resets on the
# formal clock. An out-of-range index read gives 0 in both units alike.
cat > "$job/$name.sby" <<SBY
[options]
mode prove
multiclock on
timeout $timeout_s

[engines]
abc pdr

[script]
read_verilog -sv sg13g2_slgcp_1.v gl_ckgate.v gl_merge_orig.v gl_merge_mut.v
read_verilog -sv -formal $defines miter_merge.sv
prep -top miter_merge
techmap t:\$shiftx
opt -fast
setundef -zero

[files]
src/sg13g2_slgcp_1.v
src/gl_ckgate.v
src/gl_merge_orig.v
src/gl_merge_mut.v
src/miter_merge.sv
SBY

# Run it
cd "$job" || exit 5
echo "mutant-sby: $name: gl_merge, $claim, abc pdr, timeout $timeout_s s, job in $job"
start=$SECONDS
TMPDIR=/tmp sby -f "$name.sby" > sby.out 2>&1
status=$?
verdict=$(sed -n 's/.* DONE (\([A-Z]*\), rc=.*/\1/p' sby.out | tail -n 1)
echo "mutant-sby: $name: sby exit $status after $((SECONDS - start)) s: ${verdict:-no verdict line}"
case $verdict in
    PASS) echo "mutant-sby: $name PROVED"; exit 0 ;;
    FAIL) echo "mutant-sby: $name DIFFERS"; exit 1 ;;
    TIMEOUT|UNKNOWN) echo "mutant-sby: $name UNDECIDED"; exit 2 ;;
    *) grep -v 'Treating undriven' sby.out | tail -n 5; exit 5 ;;
esac
