# Release 1.2: the pile-up veto as a metal-only ECO on release 1.1's routed core
# (eco/README.rst). Release 1.1 is built first by its own rules; the ECO
# stage reads its final database and writes build/eco.

ECO      := build/eco
ECO_CORE := $(ECO)/core

# ECO stage settings
# The change uses spare flip-flops of this type, keeps every touched net at
# the kit's fanout limit, and stops on any slack under ECO_MIN_SLACK. Metal
# fill is stripped ECO_FILL_MARGIN um round the tiles that new routes cross
# and redrawn ECO_FILL_INSET um inside them (half the fill spacing).
export ECO_SPARE_FLOP  := sg13g2_sdfrbpq_1
export ECO_MAX_FANOUT  := 8
export ECO_FILL_MARGIN := 1.0
export ECO_FILL_INSET  := 0.3
export ECO_MIN_SLACK   := 0.0
export ECO_SDC_FILE    := constraints/gunnlod_core_eco.sdc
ECO_SETTINGS = $(shell sed -n 's/^export \(ECO_[A-Z_]*\) .*/\1/p' eco/eco.mk)
eco_settings = $(backend_settings) $(foreach name,$(ECO_SETTINGS),$(name)=$($(name)))

.PHONY: eco-core

eco-core: $(ECO_CORE)/final.odb

# ECO stage on release 1.1's routed core
$(ECO_CORE)/stamp/eco: $(CORE)/final.odb flow/eco/eco.tcl eco/eco.mk $(CORE_FILL_RULES) $(SDC_FILE) $(ECO_SDC_FILE) \
                       $(BACKEND_COMMON) $(BACKEND_VIEWS) FORCE
	$(call stamp,$(RCX_RULES),$(eco_settings))

$(ECO_CORE)/final.odb $(ECO_CORE)/final.def $(ECO_CORE)/final.v &: private CORE := $(ECO_CORE)
$(ECO_CORE)/final.odb $(ECO_CORE)/final.def $(ECO_CORE)/final.v &: private THREADS := $(BACKEND_THREADS)
$(ECO_CORE)/final.odb $(ECO_CORE)/final.def $(ECO_CORE)/final.v &: export ECO_DIR = $(ECO_CORE)
$(ECO_CORE)/final.odb $(ECO_CORE)/final.def $(ECO_CORE)/final.v &: $(ECO_CORE)/stamp/eco
	$(call run_layout,flow/eco/eco.tcl,eco)
