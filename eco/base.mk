# Base layers of the metal-only ECO

SHELL := bash
.SHELLFLAGS := -eo pipefail -c

ECO_BASE_DIR ?= build/eco/base
RELEASE_GDS  ?= build/core/final.gds build/chip/final.gds
ECO_GDS      ?= build/eco/core/final.gds build/eco/chip/final.gds

# Rebuild the delivered GDS
# Compare with the delivered GDS, not this build's stream, because a stream
# carries its write time.
DELIVERED_GDS := eco/delivered_gds.sha256

.PHONY: eco-base-layers

eco-base-layers: $(RELEASE_GDS) $(ECO_GDS) $(DELIVERED_GDS) eco/delivered_gds.py scripts/gds_base_compare.py
	@test $(words $(RELEASE_GDS)) -gt 0 -a $(words $(RELEASE_GDS)) -eq $(words $(ECO_GDS)) \
	    || { echo "eco-base-layers: RELEASE_GDS names $(words $(RELEASE_GDS)) files, ECO_GDS $(words $(ECO_GDS))"; exit 1; }
	rm -rf $(ECO_BASE_DIR)
	mkdir -p $(ECO_BASE_DIR)/delivered
	@failed=0; n=0; eco=($(ECO_GDS)); \
	for release in $(RELEASE_GDS); do \
	    level=$$(basename $$(dirname $$release)); \
	    delivered=$(ECO_BASE_DIR)/delivered/$$((n + 1))_$$level.gds; \
	    $(PYTHON_EXE) eco/delivered_gds.py --record $(DELIVERED_GDS) --gds $$release --out $$delivered \
	        || { echo "eco-base-layers: stopped, $$release is not the delivered GDS"; exit 1; }; \
	    report=$(ECO_BASE_DIR)/$$((n + 1))_$$level.rpt; \
	    echo "eco-base-layers: $$delivered against $${eco[$$n]} ($$report)"; \
	    $(PYTHON_EXE) scripts/gds_base_compare.py $$delivered $${eco[$$n]} 2>&1 | tee $$report || failed=$$((failed + 1)); \
	    n=$$((n + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "eco-base-layers: FAIL, $$failed of $$n pairs differ or could not be compared"; exit 1; fi; \
	echo "eco-base-layers: PASS, $$n pairs, every base layer identical"
