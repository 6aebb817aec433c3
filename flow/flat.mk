# Flat chip DRC

# Chip, views and run folder
FLAT_CHIP  ?= $(CHIP)
FLAT_VIEWS ?= $(CORE)/views
FLAT_DIR   ?= build/chip_flat
FLAT_PYTHON ?= python3
FLAT_CORE_VIEWS := gunnlod_core.lef gunnlod_core_slow.lib gunnlod_core_typ.lib gunnlod_core_fast.lib

.PHONY: signoff-chip-flat

# Check the chip with the core inside
# The copy of the core's GDS gets its own library date, so that no passed run
# of the core has judged it and sign-off checks it inside the chip.
signoff-chip-flat: $(FLAT_CHIP)/final.gds $(FLAT_CHIP)/final.def $(FLAT_VIEWS)/gunnlod_core.gds \
                   $(addprefix $(FLAT_VIEWS)/,$(FLAT_CORE_VIEWS))
	rm -rf $(FLAT_DIR)/views
	mkdir -p $(FLAT_DIR)/views
	cp $(addprefix $(FLAT_VIEWS)/,$(FLAT_CORE_VIEWS)) $(FLAT_DIR)/views/
	$(FLAT_PYTHON) scripts/flat_core_gds.py $(FLAT_VIEWS)/gunnlod_core.gds $(FLAT_DIR)/views/gunnlod_core.gds
	signoff run signoff/gunnlod_flat.toml -D chip=$(FLAT_CHIP) -D views=$(FLAT_DIR)/views --only drc \
	    --out $(FLAT_DIR)/so_drc
	$(FLAT_PYTHON) scripts/flat_drc_core.py $(FLAT_DIR)/so_drc/report.json

# Queue each chip's flat DRC
FLAT_RUNS := release
flat_chip_release := $(CHIP)
flat_views_release := $(CORE)/views
flat-start-release: $(CHIP)/final.gds $(CORE_VIEWS)

# Start in the background
# The shell closes the sign-off lock's descriptor, so that the lock ends with
# make signoff.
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
