# Chip flow

CHIP := build/chip
export CHIP_DIR := $(CHIP)

# Core views
# The core's database gives its abstract and one timing view a corner.
CHIP_CORE_DB ?= $(CORE)/place.odb
export CHIP_CORE_DB
export CHIP_CORE_LEF := $(CHIP)/core/gunnlod_core.lef
CHIP_CORNERS := slow fast typ
CHIP_CORE_LIBS := $(foreach corner,$(CHIP_CORNERS),$(CHIP)/core/gunnlod_core_$(corner).lib)
TYP_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(PLATFORM_DIR)/lib/$(BANK_MACRO)_typ_1p20V_25C.lib \
                 $(PLATFORM_DIR)/lib/$(SLICE_MACRO)_typ_1p20V_25C.lib
CHIP_CORE_CELLS_slow := $(SLOW_LIB_FILES)
CHIP_CORE_CELLS_fast := $(FAST_LIB_FILES)
CHIP_CORE_CELLS_typ  := $(TYP_LIB_FILES)

# Chip views
export CHIP_IO_LEF   := $(PLATFORM_DIR)/lef/sg13g2_io.lef
export CHIP_BOND_PAD := bondpad_70x70
export CHIP_BOND_LEF := $(PLATFORM_DIR)/lef/$(CHIP_BOND_PAD).lef
export CHIP_SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                         $(CHIP)/core/gunnlod_core_slow.lib
export CHIP_RTL_FILES := rtl/gunnlod.v
export CHIP_SDC_FILE ?= constraints/gunnlod.sdc
export CHIP_DONT_USE_CELLS := sg13g2_IOPad*

# Pad ring
# The kit's seal-ring offset and bond pad, 80 x 180 um pads.
export CHIP_SEAL_OFFSET := 70
export CHIP_IO_FILLERS  := sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
                           sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200

# Bond plan
# QFN56, 14 leads a side counted counter-clockwise from pin 1 at the top of
# the west side. Each side's pads take consecutive leads from its first.
export CHIP_LEADS_PER_SIDE := 14
export CHIP_LEAD_PLAN      := WEST 55 SOUTH 16 EAST 28 NORTH 45

# Supply ring and channel
export CHIP_RING_WIDTH       := 10
export CHIP_RING_SPACING     := 5
export CHIP_RING_CORE_OFFSET := 5
export CHIP_RING_PAD_GAP     := 5
export CHIP_CHANNEL          := 40
export CHIP_DIE_STEP         := 10

# Core placement
# Origins on 9.12 um (0.48 and 2.28) by 15.96 um (0.42 and 2.28) keep the
# core's tracks on the chip's.
export CHIP_CORE_GRID_X := 9.12
export CHIP_CORE_GRID_Y := 15.96
export CHIP_CORE_HALO   := 4
export CHIP_DIODE_CELL  := sg13g2_antennanp

# Chip power grid
export CHIP_STRAP_WIDTH := 10
export CHIP_STRAP_PITCH := 75.6

# Routing layers
export CHIP_MIN_ROUTING_LAYER := Metal2
export CHIP_MAX_ROUTING_LAYER := TopMetal1

CHIP_SETTINGS = CHIP_CORE_DB CHIP_SDC_FILE CHIP_SEAL_OFFSET CHIP_RING_WIDTH CHIP_RING_SPACING \
                CHIP_RING_CORE_OFFSET CHIP_RING_PAD_GAP CHIP_CHANNEL CHIP_DIE_STEP CHIP_CORE_GRID_X \
                CHIP_CORE_GRID_Y CHIP_CORE_HALO CHIP_STRAP_WIDTH CHIP_STRAP_PITCH
chip_settings = $(foreach name,$(CHIP_SETTINGS),$(name)=$($(name)))
CHIP_KIT_VIEWS = $(TECH_LEF) $(SC_LEF) $(CHIP_IO_LEF) $(CHIP_BOND_LEF) $(filter-out $(CHIP)/%,$(CHIP_SLOW_LIBS))
CHIP_COMMON = flow/chip/chip.mk flow/common.mk tools/tools.mk

.PHONY: chip-views chip-synth chip-floorplan chip-pdn chip-place chip-padlist chip-image chip-early

chip-views: $(CHIP_CORE_LEF) $(CHIP_CORE_LIBS)
chip-synth: $(CHIP)/synth/gunnlod.v
chip-floorplan: $(CHIP)/floorplan.odb
chip-pdn: $(CHIP)/pdn.odb
chip-place: $(CHIP)/place.odb
chip-padlist: doc/padlist.rst
chip-image: doc/images/chip_floorplan.png
chip-early: $(CHIP)/so_early/report.json

# Layout stages write their logs under the chip's folder
$(CHIP)/core/gunnlod_core.lef $(CHIP_CORE_LIBS) $(CHIP)/floorplan.odb $(CHIP)/pdn.odb \
$(CHIP)/place.odb doc/padlist.rst doc/images/chip_floorplan.png: private CORE := $(CHIP)

# Core abstract
$(CHIP)/stamp/core_lef: $(CHIP_CORE_DB) flow/chip/core_lef.tcl $(CHIP_COMMON) FORCE
	$(call stamp,,$(chip_settings))

$(CHIP_CORE_LEF): $(CHIP)/stamp/core_lef
	$(call run_layout,flow/chip/core_lef.tcl,core_lef)

# Core timing views, one session a corner
# CORE_VIEW drops the core constraints' driving cells, which would count
# into every input arc.
$(CHIP)/stamp/core_view: $(CHIP_CORE_DB) $(SDC_FILE) flow/chip/core_view.tcl $(CHIP_COMMON) FORCE
	$(call stamp,$(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(TYP_LIB_FILES),$(chip_settings) $(settings))

$(CHIP)/core/gunnlod_core_%.lib: export CHIP_VIEW_CORNER = $*
$(CHIP)/core/gunnlod_core_%.lib: export CHIP_VIEW_LIB = $@
$(CHIP)/core/gunnlod_core_%.lib: export CHIP_VIEW_LIBS = $(CHIP_CORE_CELLS_$*)
$(CHIP)/core/gunnlod_core_%.lib: export CORE_VIEW = 1

$(CHIP)/core/gunnlod_core_%.lib: $(CHIP)/stamp/core_view
	$(call run_layout,flow/chip/core_view.tcl,core_view_$*)

# Synthesis: pads and the core as a black box
define run_chip_synthesis
mkdir -p $(CHIP)/synth $(CHIP)/logs
$(SYNTHESIS) tools/synth_chip.tcl 2>&1 | tee $(CHIP)/logs/synth.log | awk '/^(synth|ERROR|Error)/ {print; fflush()}'
endef

$(CHIP)/stamp/synth: $(CHIP_RTL_FILES) $(CHIP_SDC_FILE) $(CHIP)/core/gunnlod_core_slow.lib \
                     tools/synth_chip.tcl $(CHIP_COMMON) FORCE
	$(call stamp,$(CHIP_KIT_VIEWS),$(chip_settings))

$(CHIP)/synth/gunnlod.v: $(CHIP)/stamp/synth
	$(run_chip_synthesis)

# Floorplan and pad ring
$(CHIP)/stamp/floorplan: $(CHIP)/synth/gunnlod.v $(CHIP_CORE_LEF) flow/chip/open.tcl flow/chip/floorplan.tcl \
                         $(CHIP_COMMON) FORCE
	$(call stamp,$(CHIP_KIT_VIEWS),$(chip_settings))

$(CHIP)/floorplan.odb: $(CHIP)/stamp/floorplan
	$(call run_layout,flow/chip/floorplan.tcl,floorplan)

# Power grid
$(CHIP)/stamp/pdn: $(CHIP)/floorplan.odb flow/chip/pdn.tcl $(CHIP_COMMON) FORCE
	$(call stamp,$(CHIP_KIT_VIEWS),$(chip_settings))

$(CHIP)/pdn.odb: $(CHIP)/stamp/pdn
	$(call run_layout,flow/chip/pdn.tcl,pdn)

# Placement: antenna diodes at the core's edge
$(CHIP)/stamp/place: $(CHIP)/pdn.odb flow/chip/place.tcl $(CHIP_COMMON) FORCE
	$(call stamp,$(CHIP_KIT_VIEWS),$(chip_settings))

$(CHIP)/place.odb: $(CHIP)/stamp/place
	$(call run_layout,flow/chip/place.tcl,place)

# Pad list from the placed chip
doc/padlist.rst: $(CHIP)/place.odb scripts/padlist.tcl flow/chip/chip.mk
	$(call run_layout,scripts/padlist.tcl,padlist)

# Picture of the placed chip
doc/images/chip_floorplan.png: $(CHIP)/place.odb flow/chip/image.tcl
	$(call run_viewer,flow/chip/image.tcl)

# Early sign-off on the chip's netlist
# The core's views are this flow's own until the core flow writes them.
$(CHIP)/so_early/report.json: $(CHIP)/synth/gunnlod.v $(CHIP_CORE_LEF) $(CHIP_CORE_LIBS) signoff/gunnlod.toml \
                              $(CHIP_SDC_FILE)
	signoff run signoff/gunnlod.toml --early $< -D views=$(CHIP)/core --out $(@D)
