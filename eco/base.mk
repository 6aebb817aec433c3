# Base layers of the metal-only ECO
# Include from the Makefile after eco/eco.mk, or run alone:
#   make -f Makefile -f eco/base.mk eco-base-layers
#
# eco-base-layers   scripts/gds_base_compare.py on each pair of RELEASE_GDS and
#                   ECO_GDS (the nth file of one with the nth of the other):
#                   every layer but Metal1..TopMetal2 and their vias (numbers
#                   from the kit's layer map) must be identical. By default the
#                   core (release 1.1's build/core/final.gds against
#                   build/eco/core/final.gds) and the chip (build/chip/final.gds
#                   against build/eco/chip/final.gds). Every pair runs; the
#                   target fails when one differs or cannot be compared.
#                   Reports: build/eco/base/<n>_<level>.rpt.
#   make eco-base-layers RELEASE_GDS=a.gds ECO_GDS=b.gds   one pair

SHELL := bash
.SHELLFLAGS := -eo pipefail -c

ECO_BASE_DIR ?= build/eco/base
RELEASE_GDS  ?= build/core/final.gds build/chip/final.gds
ECO_GDS      ?= build/eco/core/final.gds build/eco/chip/final.gds

.PHONY: eco-base-layers

eco-base-layers: $(RELEASE_GDS) $(ECO_GDS) scripts/gds_base_compare.py
	@test $(words $(RELEASE_GDS)) -gt 0 -a $(words $(RELEASE_GDS)) -eq $(words $(ECO_GDS)) \
	    || { echo "eco-base-layers: RELEASE_GDS names $(words $(RELEASE_GDS)) files, ECO_GDS $(words $(ECO_GDS))"; exit 1; }
	mkdir -p $(ECO_BASE_DIR)
	@failed=0; n=0; eco=($(ECO_GDS)); \
	for release in $(RELEASE_GDS); do \
	    level=$$(basename $$(dirname $$release)); \
	    report=$(ECO_BASE_DIR)/$$((n + 1))_$$level.rpt; \
	    echo "eco-base-layers: $$release against $${eco[$$n]} ($$report)"; \
	    $(PYTHON_EXE) scripts/gds_base_compare.py $$release $${eco[$$n]} 2>&1 | tee $$report || failed=$$((failed + 1)); \
	    n=$$((n + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "eco-base-layers: FAIL, $$failed of $$n pairs differ or could not be compared"; exit 1; fi; \
	echo "eco-base-layers: PASS, $$n pairs, every base layer identical"
