#!/usr/bin/env bash
# Shadow check faults
set -uo pipefail
cd "$(dirname "$0")/.."
src=${1:-build/eco/src}
out=$(mkdir -p "${2:-build/eco/shadow_fault}" && cd "${2:-build/eco/shadow_fault}" && pwd)
threads=${THREADS:-3}

# Copy the patched RTL
rm -rf "$out"/sync1 "$out"/hold
for fault in sync1 hold; do
    mkdir -p "$out/$fault"
    cp -r "$src/rtl" "$out/$fault/rtl"
done

# Apply each fault
python3 - "$out" <<'FAULTS' || { echo "shadow-fault: FAIL: a fault does not apply"; exit 1; }
import sys

out = sys.argv[1]
changes = {
    "sync1": ("""    gl_sync2 u_sync_load (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (load_toggle),
        .q     (load_toggle_synced)
    );
""", """    // FAULT sync1: the load toggle crosses through one flop, not two
    reg load_toggle_once;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            load_toggle_once <= 1'b0;
        else
            load_toggle_once <= load_toggle;
    end
    assign load_toggle_synced = load_toggle_once;
"""),
    "hold": ("""        end else if (load_accept) begin
            shadow_pileup <= shift_register[55];""",
             """        end else if (load_accept | handshake_busy) begin // FAULT hold
            shadow_pileup <= shift_register[55];"""),
}
for fault, (old, new) in changes.items():
    path = "%s/%s/rtl/gl_ring.v" % (out, fault)
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit("%s: the change does not apply to %s" % (fault, path))
    open(path, "w").write(text.replace(old, new))
FAULTS

# Simulate each fault
# Each run must fail with the shadow check as its first error.
status=0
for fault in sync1 hold; do
    diff -u "$src/rtl/gl_ring.v" "$out/$fault/rtl/gl_ring.v" > "$out/$fault.diff"
    for sim in four-state verilator; do
        run=$out/$fault/$sim
        sim_option=()
        [ $sim = verilator ] && sim_option=(--sim verilator)
        if (cd "$src" && THREADS=$threads scripts/bench_runs.sh --level rtl --rtl "$out/$fault/rtl" --runs pileup \
                --shadow "${sim_option[@]}" --out "$run") > "$run.txt" 2>&1; then
            echo "shadow-fault: FAIL: $fault passed in $sim"
            status=1
        elif grep -q '^BENCH FAIL shadow check: ' "$run/pileup.log"; then
            echo "shadow-fault: $fault fails in $sim: $(grep -m 1 '^ERROR.*shadow check: ' "$run/pileup.log")"
            echo "shadow-fault:   $(grep -m 1 '^BENCH FAIL' "$run/pileup.log")"
        else
            echo "shadow-fault: FAIL: $fault failed in $sim without the shadow check first"
            tail -n 5 "$run.txt"
            status=1
        fi
    done
done
[ $status -eq 0 ] && echo "shadow-fault: PASS: both faults caught by the shadow check"
exit $status
