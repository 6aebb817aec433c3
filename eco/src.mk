# ECO sources and the bench on them
# Include from the Makefile, or run alone: make -f eco/src.mk TARGET.
#
# eco-src           build/eco/src: release 1.1's sources with eco/patches applied
#                   (eco/make_src.sh; made again only when an input changes)
# eco-bench         every run of the copy's design.json (release 1.1's twelve and pileup)
#                   with the scatter and shadow assertions, on ECO_BENCH_LEVEL: rtl (the
#                   patched RTL), core-synth, core-final, chip-synth or chip-final (the ECO's
#                   netlists inside the copy's pad ring); ECO_BENCH_SIM poppy (four states)
#                   or verilator (as sign-off's bench builds it)
# eco-shadow-fault  the shadow assertion must fail on two faulty copies of the patched ring
#                   (eco/shadow_fault.sh), in poppy and in Verilator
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
ECO_BENCH_SIM      ?= poppy

.PHONY: eco-src eco-bench eco-bench-fault eco-shadow-fault

eco-src:
	eco/make_src.sh $(ECO_SRC)

# The copy's scripts run from the copy's root, so every path they take is absolute.
eco-bench: eco-src
	cd $(ECO_SRC) && \
	CORE_SYNTH=$(abspath $(ECO_CORE_SYNTH)) CORE_FINAL=$(abspath $(ECO_CORE_FINAL)) \
	CHIP_SYNTH=$(abspath $(ECO_CHIP_SYNTH)) CHIP_FINAL=$(abspath $(ECO_CHIP_FINAL)) THREADS=$(ECO_BENCH_THREADS) \
	    scripts/bench_runs.sh --level $(ECO_BENCH_LEVEL) --scatter --shadow --sim $(ECO_BENCH_SIM) \
	        --out $(abspath build/eco/bench/$(ECO_BENCH_LEVEL)-$(ECO_BENCH_SIM))

eco-bench-fault: eco-src
	if (cd $(ECO_SRC) && CORE_FINAL=$(abspath $(RELEASE_CORE_FINAL)) THREADS=$(ECO_BENCH_THREADS) \
	        scripts/bench_runs.sh --level core-final --runs pileup --out $(abspath build/eco/bench/release11)); then \
	    echo "eco-bench-fault: release 1.1's routed core passed the pileup run"; exit 1; \
	fi
	grep -m 1 '^ERROR.*status read back after configuration [0-9]*: vetoed_cnt' build/eco/bench/release11/pileup.log

eco-shadow-fault: eco-src
	THREADS=$(ECO_BENCH_THREADS) eco/shadow_fault.sh $(ECO_SRC) build/eco/shadow_fault
