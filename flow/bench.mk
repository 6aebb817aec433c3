# Testbench runs outside CI

.PHONY: bench-scatter bench-scatter-fault bench-nbins bench-sweeps bench-sweeps-fault

# Levels that the scatter-latency assertion runs on
# core-synth and core-final put the core's netlist inside the RTL pad ring;
# chip-synth and chip-final are the chip's netlists around the core's.
BENCH_LEVELS := rtl core-synth core-final chip-synth chip-final

# Run every case with the scatter-latency assertion on each level
bench-scatter:
	status=0; \
	for level in $(BENCH_LEVELS); do \
	    scripts/bench_runs.sh --level $$level --scatter --out build/bench_scatter/$$level || status=1; \
	done; \
	exit $$status

# Hold bank 2's writes back at its SRAM pins
# One cycle more lands at the bound of 4 and must pass; two cycles more must
# fail on the assertion.
bench-scatter-fault:
	scripts/bench_runs.sh --level rtl --runs workload --scatter --delay-bank 2 --delay-cycles 1 \
	    --out build/bench_scatter/delay1
	if scripts/bench_runs.sh --level rtl --runs workload --scatter --delay-bank 2 --delay-cycles 2 \
	    --out build/bench_scatter/delay2; then \
	    echo "bench-scatter-fault: a write 2 cycles late passed"; exit 1; \
	fi
	grep -m 1 '^ERROR.*scatter check' build/bench_scatter/delay2/workload.log

# Run the full-rate cases, the link-skew steps and the short slices at NBINS 16,
# 32, 36 and 48, and write runs/nbins_sweep.rst
# Each run is checked against the model at its NBINS, and the specification's
# skew and envelope figures against the measured ones.
bench-sweeps:
	scripts/nbins_sweep.sh

bench-nbins: bench-sweeps

# Judge the RTL at NBINS 36 against the model at NBINS 48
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

# Rate run: both link clocks at 9.709 ns, 25.749 Mhits/s offered
# The run prints FIGURE sustained_mhits, the rate delivered at the output pins,
# only when no hit is lost.
.PHONY: bench-rate bench-rate-fault
RATE_LEVELS := rtl

bench-rate:
	status=0; \
	for level in $(RATE_LEVELS); do \
	    scripts/bench_runs.sh --level $$level --runs rate --out build/bench_rate/$$level || status=1; \
	    grep -m 1 '^FIGURE sustained_mhits' build/bench_rate/$$level/rate.log || status=1; \
	done; \
	exit $$status

# Offer 31.25 Mhits/s on link clocks of 8.0 ns, past the output link's 30.3 Mhits/s
# for slices of 10 hits
# The run must fail on its loss check and print no figure.
bench-rate-fault:
	if scripts/bench_runs.sh --level rtl --runs rate --plusargs +link_period_ns=8.0 \
	    --out build/bench_rate/overrun; then \
	    echo "bench-rate-fault: 31.25 Mhits/s offered passed"; exit 1; \
	fi
	grep -m 1 '^ERROR.*loss: [1-9][0-9]* of' build/bench_rate/overrun/rate.log
	if grep '^FIGURE sustained_mhits' build/bench_rate/overrun/rate.log; then \
	    echo "bench-rate-fault: a run with lost hits printed a figure"; exit 1; \
	fi

# Rate at the envelope: slices of 3 hits at 25.0 Mhits/s on 10.0 ns link clocks,
# where the output link runs at exactly its capacity (4 records in 120 ns)
# The run prints FIGURE envelope_mhits, the events seen at the output pins
# between the steady window's first and last headers over the time between them,
# and FIGURE envelope_lost; it fails on any hit lost or below 99.8% of the
# offered rate. Not one of sign-off's twelve runs.
.PHONY: bench-rate-envelope
bench-rate-envelope:
	status=0; \
	for level in $(RATE_LEVELS); do \
	    scripts/bench_runs.sh --level $$level --runs rate_envelope --out build/bench_rate/envelope_$$level || status=1; \
	    grep -m 1 '^envelope:' build/bench_rate/envelope_$$level/rate_envelope.log || status=1; \
	    grep -m 2 '^FIGURE envelope_' build/bench_rate/envelope_$$level/rate_envelope.log || status=1; \
	done; \
	exit $$status

# The same stream on link clocks 3% fast (9.709 ns, 25.749 Mhits/s offered), past
# the output link's capacity for slices of 3 hits
# The run must fail on its loss check.
.PHONY: bench-rate-envelope-fault
bench-rate-envelope-fault:
	if scripts/bench_runs.sh --level rtl --runs rate_envelope --plusargs +link_period_ns=9.709 \
	    --out build/bench_rate/envelope_fast; then \
	    echo "bench-rate-envelope-fault: 25.749 Mhits/s offered in slices of 3 hits passed"; exit 1; \
	fi
	grep -m 1 '^ERROR.*loss: [1-9][0-9]* of' build/bench_rate/envelope_fast/rate_envelope.log
	grep -m 2 '^FIGURE envelope_' build/bench_rate/envelope_fast/rate_envelope.log
