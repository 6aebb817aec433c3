# Revision B sources, bench comparison

REVB_SRC     ?= build/revb/src
REVB_PATCHES ?= revb/patches
REVB_BENCH   ?= build/revb/bench

.PHONY: revb-src revb-bench-compare

# Patch release 1.2's copy
revb-src: eco-src
	revb/make_src.sh $(REVB_SRC) $(ECO_SRC) $(REVB_PATCHES)

# Compare the bench on both designs
# Every run of the copy's design and sign-off's three extra runs, unless
# REVB_BENCH_RUNS names some. REVB_RUNNING_RUN must set u_hist.running[8].
REVB_EXTRA_RUNS  := close_phase lag_hold close_hold
REVB_BENCH_SIM   ?= four-state
REVB_BENCH_RUNS  ?=
REVB_RUNNING_RUN ?= drops
revb-bench-compare: revb-src
	revb/bench_compare.sh --revb $(REVB_SRC) --release $(ECO_SRC) --sim $(REVB_BENCH_SIM) \
	    --out $(REVB_BENCH)/$(REVB_BENCH_SIM) --extra '$(REVB_EXTRA_RUNS)' --threads 2 \
	    $(if $(REVB_BENCH_RUNS),--runs '$(REVB_BENCH_RUNS)') --running-run $(REVB_RUNNING_RUN)

# Synthesize revision B
REVB_CORE      ?= build/revb/core
REVB_RTL_FILES := $(patsubst rtl/%,$(REVB_SRC)/rtl/%,$(RTL_FILES))
.PHONY: revb-synth
revb-synth: revb-src
	$(revb_make) core-synth

# Count the flip-flops behind the new gates
REVB_RELEASE_CORE ?= build/revb/release_core
.PHONY: revb-gated-flops
revb-gated-flops: revb-synth
	CORE=$(REVB_RELEASE_CORE) $(MAKE) --no-print-directory RTL_FILES="$(ECO_RTL_FILES)" core-synth
	python3 revb/gated_flops.py $(REVB_CORE)/synth/$(DESIGN).v $(REVB_RELEASE_CORE)/synth/$(DESIGN).v
