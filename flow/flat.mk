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

# Flat chip DRC of each chip in the background
# flat-start-RUN queues the flat DRC of flat_chip_RUN on flat_views_RUN and
# returns. The run books MEM_GB_FLAT from make signoff's memory budget and
# waits its turn. Its log and exit status go to build/chip_flat/RUN, and
# flat-wait fails unless every run of FLAT_RUNS ends with 0.
FLAT_RUNS := release
flat_chip_release := $(CHIP)
flat_views_release := $(CORE)/views
flat-start-release: $(CHIP)/final.gds $(CORE_VIEWS)

# The start targets name no file, so the pattern rule always runs them. The
# background shell closes the sign-off lock's descriptor, so that the lock
# ends with make signoff.
flat-start-%:
	rm -rf build/chip_flat/$*
	mkdir -p build/chip_flat/$* $(SIGNOFF_LOG)
	setsid nohup bash -c '$(mem_run) --gb $(MEM_GB_FLAT) --label flat:$* -- \
	        $(MAKE) --no-print-directory signoff-chip-flat FLAT_CHIP=$(flat_chip_$*) FLAT_VIEWS=$(flat_views_$*) \
	        FLAT_DIR=build/chip_flat/$* > build/chip_flat/$*/run.log 2>&1; \
	    echo $$? > build/chip_flat/$*/rc' > /dev/null 2>&1 9>&- &
	echo "flat-start-$*: flat chip DRC queued, log build/chip_flat/$*/run.log"

.PHONY: flat-wait
flat-wait:
	status=0; \
	for run in $(FLAT_RUNS); do \
	    waited=0; \
	    while [ ! -f build/chip_flat/$$run/rc ]; do \
	        if [ ! -d build/chip_flat/$$run ] || [ $$waited -gt 14400 ]; then echo "flat-wait: $$run not running or over 4 h"; break; fi; \
	        sleep 60; waited=$$((waited + 60)); \
	    done; \
	    grep -h -E '^(PASS|FAIL|SIGNOFF|flat)' build/chip_flat/$$run/run.log 2>/dev/null | tail -n 6; \
	    rc=$$(cat build/chip_flat/$$run/rc 2>/dev/null || echo none); \
	    echo "flat-wait: $$run exit $$rc"; \
	    [ "$$rc" = 0 ] || status=1; \
	done; \
	exit $$status
