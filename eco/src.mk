# ECO sources and the bench on them
# Include from the Makefile, or run alone: make -f eco/src.mk TARGET.
#
# eco-src           build/eco/src: release 1.1's sources with eco/patches applied
#                   (eco/make_src.sh; made again only when an input changes)
# eco-bench         every run of the copy's design.json (release 1.1's twelve and pileup)
#                   with the scatter assertion, on ECO_BENCH_LEVEL: rtl (the patched RTL),
#                   core-synth, core-final, chip-synth or chip-final (the ECO's netlists
#                   inside the copy's pad ring)
# eco-bench-fault   the pileup run on release 1.1's routed core netlist must fail on its
#                   read-back of vetoed_cnt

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

.PHONY: eco-src eco-bench eco-bench-fault

eco-src:
	eco/make_src.sh $(ECO_SRC)

# The copy's scripts run from the copy's root, so every path they take is absolute.
eco-bench: eco-src
	cd $(ECO_SRC) && \
	CORE_SYNTH=$(abspath $(ECO_CORE_SYNTH)) CORE_FINAL=$(abspath $(ECO_CORE_FINAL)) \
	CHIP_SYNTH=$(abspath $(ECO_CHIP_SYNTH)) CHIP_FINAL=$(abspath $(ECO_CHIP_FINAL)) THREADS=$(ECO_BENCH_THREADS) \
	    scripts/bench_runs.sh --level $(ECO_BENCH_LEVEL) --scatter --out $(abspath build/eco/bench/$(ECO_BENCH_LEVEL))

eco-bench-fault: eco-src
	if (cd $(ECO_SRC) && CORE_FINAL=$(abspath $(RELEASE_CORE_FINAL)) THREADS=$(ECO_BENCH_THREADS) \
	        scripts/bench_runs.sh --level core-final --runs pileup --out $(abspath build/eco/bench/release11)); then \
	    echo "eco-bench-fault: release 1.1's routed core passed the pileup run"; exit 1; \
	fi
	grep -m 1 '^ERROR.*status read back after configuration [0-9]*: vetoed_cnt' build/eco/bench/release11/pileup.log
