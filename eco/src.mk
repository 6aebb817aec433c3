# ECO sources and bench

SHELL := bash
.SHELLFLAGS := -eo pipefail -c

ECO_SRC         := build/eco/src
ECO_BENCH_LEVEL ?= rtl
ECO_CORE_SYNTH  ?= build/eco/core/synth/gunnlod_core.v
ECO_CORE_FINAL  ?= build/eco/core/final.v
ECO_CHIP_SYNTH  ?= build/eco/chip/synth/gunnlod.v
ECO_CHIP_FINAL  ?= build/eco/chip/final.v
RELEASE_CORE_FINAL ?= build/signoff/gunnlod_core/layout/final.v
ECO_BENCH_THREADS  ?= 3
ECO_BENCH_SIM      ?= four-state

# Check the simulator choice
ifeq ($(filter four-state verilator,$(ECO_BENCH_SIM)),)
$(error ECO_BENCH_SIM must be four-state or verilator, not '$(ECO_BENCH_SIM)')
endif

.PHONY: eco-src eco-bench eco-bench-fault eco-shadow-fault

# Patch the sources
eco-src:
	eco/make_src.sh $(ECO_SRC)

# Run the copied bench
# The copy's scripts run from its root, so every path they take is absolute.
eco-bench: eco-src
	cd $(ECO_SRC) && \
	CORE_SYNTH=$(abspath $(ECO_CORE_SYNTH)) CORE_FINAL=$(abspath $(ECO_CORE_FINAL)) \
	CHIP_SYNTH=$(abspath $(ECO_CHIP_SYNTH)) CHIP_FINAL=$(abspath $(ECO_CHIP_FINAL)) THREADS=$(ECO_BENCH_THREADS) \
	    scripts/bench_runs.sh --level $(ECO_BENCH_LEVEL) --scatter --shadow $(if $(filter verilator,$(ECO_BENCH_SIM)),--sim verilator) \
	        --out $(abspath build/eco/bench/$(ECO_BENCH_LEVEL)-$(ECO_BENCH_SIM))

# Fail pileup on release 1.1
eco-bench-fault: eco-src
	if (cd $(ECO_SRC) && CORE_FINAL=$(abspath $(RELEASE_CORE_FINAL)) THREADS=$(ECO_BENCH_THREADS) \
	        scripts/bench_runs.sh --level core-final --runs pileup --out $(abspath build/eco/bench/release11)); then \
	    echo "eco-bench-fault: release 1.1's routed core passed the pileup run"; exit 1; \
	fi
	grep -m 1 '^ERROR.*status read back after configuration [0-9]*: vetoed_cnt' build/eco/bench/release11/pileup.log

# Fail the shadow assertion twice
eco-shadow-fault: eco-src
	THREADS=$(ECO_BENCH_THREADS) eco/shadow_fault.sh $(ECO_SRC) build/eco/shadow_fault
