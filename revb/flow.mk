# Revision B layout

REVB_CHIP := build/revb/chip

# Pass the compact die's settings to the recursive make
# The same settings go to revb-synth, so that its stamp matches the layout's and
# a synthesis run does not force the layout stages again.
revb_settings = RTL_FILES="$(REVB_RTL_FILES)" NETLIST=$(REVB_CORE)/synth/gunnlod_core.v \
    CHIP=$(REVB_CHIP) CHIP_CHANNEL=$(COMPACT_CHIP_CHANNEL) \
    CORE_SIDE=$(COMPACT_CORE_SIDE) CORE_UTILISATION=$(COMPACT_UTILISATION) \
    TARGET_UTILISATION=$(COMPACT_UTILISATION) PLACED_UTILISATION_MAX=$(COMPACT_UTILISATION_MAX) \
    GUIDE_FILL=$(COMPACT_GUIDE_FILL) PLACE_DENSITY=$(COMPACT_PLACE_DENSITY) \
    CORE_FILL_TOPMETAL1=1 CORE_FILL_ACTIV=1 CTS_CLOCK_SLEW=0.135
revb_make = CORE=$(REVB_CORE) $(MAKE) --no-print-directory $(revb_settings)

# Keep THREADS the same on every call, because the stage stamps hold it and a
# change runs synthesis and every stage again.
revb-%: revb-src
	$(revb_make) $*

# Report the gated clock trees of a stage
GATE_STAGE ?= cts
.PHONY: revb-gate-trees
revb-gate-trees:
	mkdir -p $(REVB_CORE)/reports
	CORE_DIR=$(REVB_CORE) GATE_STAGE=$(GATE_STAGE) GATE_REPORT=$(REVB_CORE)/reports/gate_trees_$(GATE_STAGE).txt \
	    $(layout) revb/gate_trees.tcl

# Sign off the core's power alone
REVB_POWER_OUT ?= build/signoff/gunnlod_core-revb_power
.PHONY: signoff-revb-core-power revb-power-units
signoff-revb-core-power: revb-core-gds
	signoff run signoff/gunnlod_core_revb.toml --only power --out $(REVB_POWER_OUT)

# Compare power by unit with the compact core
REVB_POWER_BEFORE ?= $(COMPACT_CORE_OUT)
revb-power-units:
	python3 revb/power_units.py --before $(REVB_POWER_BEFORE)/power/instances.tsv $(REVB_POWER_BEFORE)/layout/final.v \
	    --after $(REVB_POWER_OUT)/power/instances.tsv $(REVB_POWER_OUT)/layout/final.v
