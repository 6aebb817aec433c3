# Flat chip DRC
# The chip's DRC with the hardened core checked inside the chip, in the
# sign-off variant signoff/gunnlod_flat.toml (name gunnlod-flat). The chip's
# own sign-off takes the core as a passed black box; this run checks the
# chip's shapes that meet the core against the core's whole layout.
#   FLAT_CHIP   folder with the chip's final.gds and final.def
#   FLAT_VIEWS  folder with the core's views that the chip was built on
#   FLAT_DIR    run-time copy of the views, and the run's folder so_drc
# Release 1.1: make signoff-chip-flat FLAT_CHIP=RELEASE/build/chip
#              FLAT_VIEWS=RELEASE/build/core/views
# The views' copy carries a GDS with its own library date (scripts/flat_core_gds.py),
# so that no passed run of the core has judged it. The run then stops unless
# its drc notes leave the core out of the black boxes (scripts/flat_drc_core.py).
# It runs beside the other steps; its KLayout decks take over an hour.

FLAT_CHIP  ?= $(CHIP)
FLAT_VIEWS ?= $(CORE)/views
FLAT_DIR   ?= build/chip_flat
FLAT_PYTHON ?= python3
FLAT_CORE_VIEWS := gunnlod_core.lef gunnlod_core_slow.lib gunnlod_core_typ.lib gunnlod_core_fast.lib

.PHONY: signoff-chip-flat

signoff-chip-flat: $(FLAT_CHIP)/final.gds $(FLAT_CHIP)/final.def $(FLAT_VIEWS)/gunnlod_core.gds \
                   $(addprefix $(FLAT_VIEWS)/,$(FLAT_CORE_VIEWS))
	rm -rf $(FLAT_DIR)/views
	mkdir -p $(FLAT_DIR)/views
	cp $(addprefix $(FLAT_VIEWS)/,$(FLAT_CORE_VIEWS)) $(FLAT_DIR)/views/
	$(FLAT_PYTHON) scripts/flat_core_gds.py $(FLAT_VIEWS)/gunnlod_core.gds $(FLAT_DIR)/views/gunnlod_core.gds
	signoff run signoff/gunnlod_flat.toml -D chip=$(FLAT_CHIP) -D views=$(FLAT_DIR)/views --only drc \
	    --out $(FLAT_DIR)/so_drc
	$(FLAT_PYTHON) scripts/flat_drc_core.py $(FLAT_DIR)/so_drc/report.json
