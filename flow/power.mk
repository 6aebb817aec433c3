# Compact die power at the rated duty

COMPACT_POWER          := $(COMPACT_CHECKS)/power_rated
COMPACT_POWER_CORE_OUT := build/signoff/gunnlod_core-compact_rated
COMPACT_POWER_CHIP_OUT := build/signoff/gunnlod-compact_rated
COMPACT_POWER_LABEL    ?= the compact die

# Stream the output pins
# Only revision B's bench copy writes the stream. Its RTL is the compact die's,
# and another release's RTL folder can stand in, since the streams are equal.
COMPACT_POWER_RTL ?= $(REVB_SRC)/rtl

# Pass sign-off variables, such as another layout's folders
COMPACT_POWER_CORE_VARS ?=
COMPACT_POWER_CHIP_VARS ?=

# Check power over the bench's settled window
# The chip's configuration is written after the core's run, because it counts
# the core at the core's figure in the window.
.PHONY: compact-power-rated
compact-power-rated: compact-flow revb-src
	rm -rf $(COMPACT_POWER)
	mkdir -p $(COMPACT_POWER)
	cd $(REVB_SRC) && THREADS=$(THREADS) scripts/bench_runs.sh --level rtl --rtl $(abspath $(COMPACT_POWER_RTL)) \
	    --stream --runs workload --out $(abspath $(COMPACT_POWER)/bench)
	python3 flow/power_rated.py window --stream $(COMPACT_POWER)/bench/workload.stream \
	    --log $(COMPACT_POWER)/bench/workload.log --design $(REVB_SRC)/design.json \
	    --config signoff/gunnlod_core_compact_rated.toml --out $(COMPACT_POWER)/window.json
	signoff run signoff/gunnlod_core_compact_rated.toml -D variant=compact_rated $(COMPACT_POWER_CORE_VARS) \
	    --only power --out $(COMPACT_POWER_CORE_OUT)
	python3 flow/power_rated.py chip-config --core-run $(COMPACT_POWER_CORE_OUT) \
	    --config signoff/gunnlod_compact_rated.toml --out $(COMPACT_POWER)/gunnlod_compact_rated.toml
	signoff validate $(COMPACT_POWER)/gunnlod_compact_rated.toml
	signoff run $(COMPACT_POWER)/gunnlod_compact_rated.toml -D variant=compact_rated $(COMPACT_POWER_CHIP_VARS) \
	    --only power --out $(COMPACT_POWER_CHIP_OUT)
	python3 flow/power_rated.py report --label "$(COMPACT_POWER_LABEL)" --commit $$(git rev-parse --short HEAD) \
	    --window $(COMPACT_POWER)/window.json \
	    --core-rated $(COMPACT_POWER_CORE_OUT) --core-whole $(COMPACT_CORE_OUT) \
	    --chip-rated $(COMPACT_POWER_CHIP_OUT) --chip-whole $(COMPACT_CHIP_OUT) \
	    --core-config signoff/gunnlod_core_compact.toml --chip-config signoff/gunnlod_compact.toml \
	    --out $(COMPACT_POWER)/report.txt

# Run it after the compact die's sign-off
COMPACT_SIGNOFF_STEPS += compact-power-rated
MEM_GB_compact-power-rated := 2
