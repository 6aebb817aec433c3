# Gunnlod-EVB build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include flow/common.mk
include tools/tools.mk

CORE := build/core
export RTL_FILES := rtl/gunnlod_core.v $(sort $(wildcard rtl/gl_*.v))
export CORE_DIR := $(CORE)
export SDC_FILE ?= constraints/gunnlod_core.sdc
export NETLIST  ?= $(CORE)/synth/gunnlod_core.v

.PHONY: core-synth core-floorplan core-pdn core-scan core-place core-image core-timing \
        core-check-floorplan ci FORCE

core-synth: $(CORE)/synth/gunnlod_core.v
core-floorplan: $(CORE)/floorplan.odb
core-pdn: $(CORE)/pdn.odb
core-scan: $(CORE)/scan.odb
core-place: $(CORE)/place.odb
core-image: doc/images/core_place.png
core-timing: runs/core_place_timing.txt

# Stamp a stage's inputs by content
# A stamp is rewritten only when an input file or a setting differs, so a
# stage reruns on content, never on dates.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^) $(1); echo '$(2)'; } > $@.next
@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "stamp: $(@F) changed"; fi
endef

# Settings that a stage's stamp holds
STAGE_SETTINGS = DESIGN NBINS SIGNOFF_MODE SDC_FILE NETLIST CORE_SIDE PLACE_DENSITY DONT_USE_CELLS
settings = $(foreach name,$(STAGE_SETTINGS),$(name)=$($(name)))
KIT_VIEWS = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(SLOW_LIB_FILES) $(RC_FILE)
COMMON = flow/common.mk tools/tools.mk

# Run-time SRAM views
# The kit's SRAM Liberty gives A_DOUT a capacitance limit of 6.4e-14 under a
# unit of 1 pF, which no load meets, so repair buffered every read bit. The
# copy reads 0.064 pF, the range of the pin's own tables.
$(KIT_COPY_DIR)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@
	grep -q 'max_capacitance  : "0.064"' $@

# Synthesis
$(CORE)/stamp/synth: $(RTL_FILES) $(SDC_FILE) tools/synth.tcl $(COMMON) $(KIT_VIEWS) FORCE
	$(call stamp,,$(settings))

$(CORE)/synth/gunnlod_core.v: $(CORE)/stamp/synth
	$(run_synthesis)

# Floorplan: outline, macros, rows, tracks and pins
$(CORE)/stamp/floorplan: $(NETLIST) $(SDC_FILE) flow/core/open.tcl flow/core/floorplan.tcl $(COMMON) $(KIT_VIEWS) FORCE
	$(call stamp,,$(settings))

$(CORE)/floorplan.odb: $(CORE)/stamp/floorplan
	$(call run_layout,flow/core/floorplan.tcl,floorplan)

# Power grid
$(CORE)/stamp/pdn: $(CORE)/floorplan.odb flow/core/pdn.tcl flow/core/open.tcl $(COMMON) $(KIT_VIEWS) FORCE
	$(call stamp,,$(settings))

$(CORE)/pdn.odb: $(CORE)/stamp/pdn
	$(call run_layout,flow/core/pdn.tcl,pdn)

# Scan swap
$(CORE)/stamp/scan: $(CORE)/pdn.odb flow/core/scan_swap.tcl flow/core/open.tcl $(COMMON) $(KIT_VIEWS) FORCE
	$(call stamp,,$(settings))

$(CORE)/scan.odb: $(CORE)/stamp/scan
	$(call run_layout,flow/core/scan_swap.tcl,scan)

# Placement, scan stitch and congestion estimate
$(CORE)/stamp/place: $(CORE)/scan.odb flow/core/place.tcl flow/core/scan_stitch.tcl flow/core/open.tcl $(COMMON) $(KIT_VIEWS) FORCE
	$(call stamp,,$(settings))

$(CORE)/place.odb: $(CORE)/stamp/place
	$(call run_layout,flow/core/place.tcl,place)

# Placed timing by mode
runs/core_place_timing.txt: $(CORE)/place.odb flow/core/timing.tcl
	$(call run_layout,flow/core/timing.tcl,timing)

# Picture of the placed core
doc/images/core_place.png: $(CORE)/place.odb flow/core/image.tcl
	$(call run_viewer,flow/core/image.tcl)

# Floorplan and scan targets
core-check-floorplan: $(CORE)/place.odb
	$(call run_layout,scripts/check_floorplan.tcl,check_floorplan)

ci:
	bash scripts/ci.sh

include flow/chip/chip.mk
