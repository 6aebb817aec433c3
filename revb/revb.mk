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
# Revision B is the compact die, so its synthesis is the compact core's.
REVB_CORE       = $(COMPACT_CORE)
REVB_RTL_FILES := $(patsubst rtl/%,$(REVB_SRC)/rtl/%,$(RTL_FILES))
.PHONY: revb-synth
revb-synth: revb-src
	$(compact_make) core-synth

# Count the flip-flops behind the new gates
REVB_RELEASE_CORE ?= build/revb/release_core
.PHONY: revb-gated-flops
revb-gated-flops: revb-synth
	CORE=$(REVB_RELEASE_CORE) $(MAKE) --no-print-directory RTL_FILES="$(ECO_RTL_FILES)" core-synth
	python3 revb/gated_flops.py $(REVB_CORE)/synth/$(DESIGN).v $(REVB_RELEASE_CORE)/synth/$(DESIGN).v

# Report the gated clock trees of a stage
GATE_STAGE ?= cts
.PHONY: revb-gate-trees revb-power-units
revb-gate-trees:
	mkdir -p $(COMPACT_CORE)/reports
	CORE_DIR=$(COMPACT_CORE) GATE_STAGE=$(GATE_STAGE) GATE_REPORT=$(COMPACT_CORE)/reports/gate_trees_$(GATE_STAGE).txt \
	    $(layout) revb/gate_trees.tcl

# Compare power by unit with release 1.3's compact core
# Give REVB_POWER_BEFORE the sign-off folder of a core built from 19479e1.
REVB_POWER_BEFORE ?=
revb-power-units:
	test -n "$(REVB_POWER_BEFORE)" || { echo "revb-power-units: set REVB_POWER_BEFORE"; exit 1; }
	python3 revb/power_units.py --before $(REVB_POWER_BEFORE)/power/instances.tsv $(REVB_POWER_BEFORE)/layout/final.v \
	    --after $(COMPACT_CORE_OUT)/power/instances.tsv $(COMPACT_CORE_OUT)/layout/final.v
