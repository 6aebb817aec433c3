# Testbench runs outside CI

.PHONY: bench-scatter bench-scatter-fault bench-nbins bench-sweeps bench-sweeps-fault

# List the assertion's levels
BENCH_LEVELS := rtl core-synth core-final chip-synth chip-final

# Run every case per level
bench-scatter:
	status=0; \
	for level in $(BENCH_LEVELS); do \
	    scripts/bench_runs.sh --level $$level --scatter --out build/bench_scatter/$$level || status=1; \
	done; \
	exit $$status

# Hold bank 2's writes back
# One cycle more lands at the bound of 4 and must pass. Two cycles more must
# fail.
bench-scatter-fault:
	scripts/bench_runs.sh --level rtl --runs workload --scatter --delay-bank 2 --delay-cycles 1 \
	    --out build/bench_scatter/delay1
	if scripts/bench_runs.sh --level rtl --runs workload --scatter --delay-bank 2 --delay-cycles 2 \
	    --out build/bench_scatter/delay2; then \
	    echo "bench-scatter-fault: a write 2 cycles late passed"; exit 1; \
	fi
	grep -m 1 '^ERROR.*scatter check' build/bench_scatter/delay2/workload.log

# Sweep NBINS 16 to 48
bench-sweeps:
	scripts/nbins_sweep.sh

bench-nbins: bench-sweeps

# Judge NBINS 36 against 48
# The sweep must fail on the first run that differs.
bench-sweeps-fault:
	grep -q '^    parameter NBINS = 36$$' rtl/gunnlod_core.v
	rm -rf build/bench_nbins/fault
	mkdir -p build/bench_nbins/fault
	if python3 scripts/skew_sweep.py --out build/bench_nbins/fault --nbins 36 --rtl rtl --model-nbins 48 \
	    > build/bench_nbins/fault/sweep.txt 2>&1; then \
	    echo "bench-sweeps-fault: the model at NBINS 48 passed against the RTL at 36"; exit 1; \
	fi
	grep -m 3 -E 'FAIL .*(ERROR|differ)' build/bench_nbins/fault/sweep.txt

# Run at 25.749 Mhits/s offered
# The run prints FIGURE sustained_mhits only when no hit is lost.
.PHONY: bench-rate bench-rate-fault
RATE_LEVELS := rtl

bench-rate:
	status=0; \
	for level in $(RATE_LEVELS); do \
	    scripts/bench_runs.sh --level $$level --runs rate --out build/bench_rate/$$level || status=1; \
	    grep -m 1 '^FIGURE sustained_mhits' build/bench_rate/$$level/rate.log || status=1; \
	done; \
	exit $$status

# Offer 31.25 Mhits/s
# This is past the output link's 30.3 Mhits/s for 10-hit slices, so the loss
# check must fail.
bench-rate-fault:
	if scripts/bench_runs.sh --level rtl --runs rate --plusargs +link_period_ns=8.0 \
	    --out build/bench_rate/overrun; then \
	    echo "bench-rate-fault: 31.25 Mhits/s offered passed"; exit 1; \
	fi
	grep -m 1 '^ERROR.*loss: [1-9][0-9]* of' build/bench_rate/overrun/rate.log
	if grep '^FIGURE sustained_mhits' build/bench_rate/overrun/rate.log; then \
	    echo "bench-rate-fault: a run with lost hits printed a figure"; exit 1; \
	fi

# Run at the envelope
# Slices of 3 hits at 25.0 Mhits/s fill the output link exactly (4 records in
# 120 ns). The run fails on a lost hit or below 99.8% of the offered rate.
.PHONY: bench-rate-envelope
bench-rate-envelope:
	status=0; \
	for level in $(RATE_LEVELS); do \
	    scripts/bench_runs.sh --level $$level --runs rate_envelope --out build/bench_rate/envelope_$$level || status=1; \
	    grep -m 1 '^envelope:' build/bench_rate/envelope_$$level/rate_envelope.log || status=1; \
	    grep -m 2 '^FIGURE envelope_' build/bench_rate/envelope_$$level/rate_envelope.log || status=1; \
	done; \
	exit $$status

# Run 3% past the envelope
# The loss check must fail.
.PHONY: bench-rate-envelope-fault
bench-rate-envelope-fault:
	if scripts/bench_runs.sh --level rtl --runs rate_envelope --plusargs +link_period_ns=9.709 \
	    --out build/bench_rate/envelope_fast; then \
	    echo "bench-rate-envelope-fault: 25.749 Mhits/s offered in slices of 3 hits passed"; exit 1; \
	fi
	grep -m 1 '^ERROR.*loss: [1-9][0-9]* of' build/bench_rate/envelope_fast/rate_envelope.log
	grep -m 2 '^FIGURE envelope_' build/bench_rate/envelope_fast/rate_envelope.log
