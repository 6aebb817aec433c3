# Release records

# The run to record
# The records name the commit that make signoff wrote to its log folder at
# its start. RECORD_COMMIT, when given, must be that commit. RECORD_LOG is the
# run's console log, which alone holds each step's start and end.
RECORD_COMMIT ?=
RECORD_LOG ?=
RECORD_COMMAND ?= make signoff
SIGNOFF_LOG ?= build/signoff_run
RECORD_NAMES := tools/record_names.txt

# Configuration, run folder, group and step of each sign-off run
RECORD_RUNS := \
    core:build/signoff/gunnlod_core:release-base:signoff-core \
    chip:build/signoff/gunnlod:release-base:signoff-chip \
    core_eco:build/signoff/gunnlod_core-eco:eco:signoff-eco-core \
    chip_eco:build/signoff/gunnlod-eco:eco:signoff-eco-chip \
    core_compact:build/signoff/gunnlod_core-compact:compact:signoff-compact-core \
    chip_compact:build/signoff/gunnlod-compact:compact:signoff-compact-chip \
    core_density:build/density/gunnlod_core:release:signoff-core-density \
    core_eco_density:build/density/gunnlod_core-eco:eco:signoff-eco-core-density \
    core_compact_density:build/density/gunnlod_core-compact:compact:signoff-compact-core-density

# Hand-off sets and their manifests
RECORD_HANDOFF_SETS := release=build/handoff/manifest.json eco=build/handoff_eco/manifest.json \
    compact=build/compact/handoff/manifest.json

# Flat chip DRC runs and the group that starts each
RECORD_FLAT_RUNS := release:release-base eco:eco compact:compact

# Excerpts and the step table
# A record that fails is deleted first, so that no excerpt of an older run
# is left in its place. A run of another commit, from a checkout with
# uncommitted changes or without its commit file, stops before any record is
# touched.
.PHONY: release-records
release-records:
	@if [ -z "$(RECORD_LOG)" ]; then echo "release-records: FAIL set RECORD_LOG"; exit 1; fi
	@commit=$$(python3 scripts/checkout_record.py check $(SIGNOFF_CHECKOUT) --expect "$(RECORD_COMMIT)") || { \
	    echo "release-records: FAIL the run's commit is not of record, no record was written"; exit 1; }; \
	echo "release-records: run of make signoff at $$commit"; \
	status=0; \
	for run in $(RECORD_RUNS); do \
	    IFS=: read -r config folder group step <<< "$$run"; \
	    echo "release-records: $$config from $$folder"; \
	    rm -f runs/signoff_$$config.txt; \
	    python3 scripts/signoff_excerpt.py $$folder --config $$config --log $(SIGNOFF_LOG)/$${group}_$$step.log \
	        --commit "$$commit" --step "$$step (group $$group)" --command "$(RECORD_COMMAND)" \
	        --names $(RECORD_NAMES) --generated-by "make release-records" \
	        --output runs/signoff_$$config.txt || status=1; \
	done; \
	for run in $(RECORD_FLAT_RUNS); do \
	    IFS=: read -r name group <<< "$$run"; \
	    flat=build/chip_flat/$$name; \
	    echo "release-records: chip_flat_$$name from $$flat/so_drc"; \
	    rm -f runs/signoff_chip_flat_$$name.txt; \
	    python3 scripts/signoff_excerpt.py $$flat/so_drc --config chip_flat_$$name --log $$flat/run.log --rc $$flat/rc \
	        --commit "$$commit" --command "$(RECORD_COMMAND)" \
	        --step "flat-start-$$name (group $$group), make signoff-chip-flat in the background" \
	        --names $(RECORD_NAMES) --generated-by "make release-records" \
	        --output runs/signoff_chip_flat_$$name.txt || status=1; \
	done; \
	echo "release-records: hand-off manifests"; \
	rm -f runs/release_handoff.txt; \
	python3 scripts/manifest_table.py $(RECORD_HANDOFF_SETS) --commit "$$commit" \
	    --generated-by "make release-records" --output runs/release_handoff.txt || status=1; \
	echo "release-records: step table from $(SIGNOFF_LOG)"; \
	rm -f runs/release_run_steps.rst; \
	python3 scripts/release_record.py --console "$(RECORD_LOG)" --steps $(SIGNOFF_LOG) \
	    --memory $(SIGNOFF_LOG)/mem.log --commit "$$commit" \
	    --names $(RECORD_NAMES) --generated-by "make release-records" \
	    --output runs/release_run_steps.rst || status=1; \
	if [ $$status -ne 0 ]; then echo "release-records: FAIL, see the lines above"; fi; \
	exit $$status
