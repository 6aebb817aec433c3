# Chip flow

CHIP := build/chip
export CHIP_DIR := $(CHIP)

# Core views
# The override keeps a command line from moving the chip onto other views.
override CHIP_VIEWS := $(CORE)/views
CHIP_CORNERS := slow fast typ
export CHIP_CORE_LEF := $(CHIP_VIEWS)/gunnlod_core.lef
CHIP_CORE_LIBS := $(foreach corner,$(CHIP_CORNERS),$(CHIP_VIEWS)/gunnlod_core_$(corner).lib)
CHIP_CORE_VIEWS := $(CHIP_CORE_LEF) $(CHIP_CORE_LIBS)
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
CHIP_KIT_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export CHIP_SLOW_LIBS := $(CHIP_KIT_LIBS) $(CHIP_VIEWS)/gunnlod_core_slow.lib
export CHIP_RTL_FILES := rtl/gunnlod.v
export CHIP_SDC_FILE ?= constraints/gunnlod.sdc
export CHIP_DONT_USE_CELLS := sg13g2_IOPad*

# Pad ring
export CHIP_SEAL_OFFSET := 70
export CHIP_IO_FILLERS  := sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
                           sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200

# Bond plan
# QFN56 leads count counter-clockwise from pin 1 at the top of the west side.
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
# Origins on 9.12 by 15.96 um keep the core's tracks on the chip's.
export CHIP_CORE_GRID_X := 9.12
export CHIP_CORE_GRID_Y := 15.96
export CHIP_CORE_HALO   := 4
export CHIP_DIODE_CELL  := sg13g2_antennanp

# Chip power grid
export CHIP_STRAP_WIDTH := 10
export CHIP_STRAP_PITCH := 75.6

# Supply pads to the ring
export CHIP_SUPPLY_PADS     := sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss
export CHIP_PAD_STRAPS      := 2
export CHIP_PAD_STRAP_PITCH := 15

# Routing layers and antenna repair
export CHIP_MIN_ROUTING_LAYER := Metal2
export CHIP_MAX_ROUTING_LAYER := TopMetal1
export CHIP_ANTENNA_MARGIN    := 10

# Layout merge
# The SRAMs' bit-cell kit leaves a few empty cells.
export CHIP_CORE_GDS := $(CHIP_VIEWS)/gunnlod_core.gds
export CHIP_CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                        $(PLATFORM_DIR)/gds/$(CHIP_BOND_PAD).gds
export CHIP_GDS_EMPTY_CELLS := RM_IHPSG13_1P_BITKIT_16x2_
CHIP_KLAYOUT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

# Fill
# Device fill is Activ square, GatPoly bar, row step and pitch; metal fill is
# layer, GDS number, square, pitch, small square, pitch and spacing (um).
export CHIP_FILL_SEAL_MARGIN := 6
export CHIP_FILL_CELL_MARGIN := 2
export CHIP_FILL_KIT_RULES   := $(CHIP_KLAYOUT_DIR)/tech/drc/rule_decks/sg13g2_tech_default.json
export CHIP_FILL_DEVICE      := 4.6 3.8 9.6 5.4
export CHIP_FILL_METALS      := Metal1:8:4.8:6.0:-:-:0.5 Metal2:10:4.8:5.3:1.4:1.9:0.5 \
                                Metal3:30:4.8:6.0:1.4:1.9:0.5 Metal4:50:4.8:6.0:1.4:1.9:0.5 Metal5:67:4.8:6.0:-:-:0.5
CHIP_PYTHON ?= python3

CHIP_SETTINGS = CHIP_SDC_FILE CHIP_SEAL_OFFSET CHIP_RING_WIDTH CHIP_RING_SPACING \
                CHIP_RING_CORE_OFFSET CHIP_RING_PAD_GAP CHIP_CHANNEL CHIP_DIE_STEP CHIP_CORE_GRID_X \
                CHIP_CORE_GRID_Y CHIP_CORE_HALO CHIP_STRAP_WIDTH CHIP_STRAP_PITCH CHIP_SUPPLY_PADS CHIP_PAD_STRAPS \
                CHIP_PAD_STRAP_PITCH CHIP_ANTENNA_MARGIN
chip_settings = $(foreach name,$(CHIP_SETTINGS),$(name)=$($(name)))
CHIP_KIT_VIEWS = $(TECH_LEF) $(SC_LEF) $(CHIP_IO_LEF) $(CHIP_BOND_LEF) $(CHIP_KIT_LIBS)
CHIP_COMMON = flow/chip/chip.mk flow/common.mk tools/tools.mk

.PHONY: chip-synth chip-floorplan chip-pdn chip-place chip-padlist chip-image chip-route chip-final chip-gds \
        chip-final-image chip-signoff

chip-synth: $(CHIP)/synth/gunnlod.v
chip-floorplan: $(CHIP)/floorplan.odb
chip-pdn: $(CHIP)/pdn.odb
chip-place: $(CHIP)/place.odb
chip-padlist: doc/padlist.rst
chip-image: doc/images/chip_floorplan.png
chip-route: $(CHIP)/route.odb
chip-final: $(CHIP)/final.odb
chip-gds: $(CHIP)/final.gds
chip-final-image: doc/images/chip_final.png

# Log under the chip's folder
$(CHIP)/floorplan.odb $(CHIP)/pdn.odb $(CHIP)/place.odb $(CHIP)/route.odb $(CHIP)/route.def $(CHIP)/final.odb \
$(CHIP)/final.def doc/padlist.rst doc/images/chip_floorplan.png doc/images/chip_final.png: private CORE := $(CHIP)

# Synthesis
$(CHIP)/stamp/synth: $(CHIP_RTL_FILES) $(CHIP_SDC_FILE) $(CHIP_CORE_VIEWS) tools/synth_chip.tcl $(CHIP_COMMON) FORCE
	$(call stamp,$(CHIP_KIT_VIEWS),$(chip_settings))

$(CHIP)/synth/gunnlod.v: $(CHIP)/stamp/synth
	$(run_chip_synthesis)

# Floorplan and pad ring
$(CHIP)/stamp/floorplan: $(CHIP)/synth/gunnlod.v $(CHIP_CORE_VIEWS) flow/chip/open.tcl flow/chip/floorplan.tcl \
                         $(CHIP_COMMON) FORCE
	$(call stamp,$(CHIP_KIT_VIEWS),$(chip_settings))

$(CHIP)/floorplan.odb: $(CHIP)/stamp/floorplan
	$(call run_layout,flow/chip/floorplan.tcl,floorplan)

# Power grid
$(CHIP)/stamp/pdn: $(CHIP)/floorplan.odb $(CHIP_CORE_VIEWS) flow/chip/pdn.tcl $(CHIP_COMMON) FORCE
	$(call stamp,$(CHIP_KIT_VIEWS),$(chip_settings))

$(CHIP)/pdn.odb: $(CHIP)/stamp/pdn
	$(call run_layout,flow/chip/pdn.tcl,pdn)

# Placement
$(CHIP)/stamp/place: $(CHIP)/pdn.odb $(CHIP_CORE_VIEWS) flow/chip/place.tcl $(CHIP_COMMON) FORCE
	$(call stamp,$(CHIP_KIT_VIEWS),$(chip_settings))

$(CHIP)/place.odb: $(CHIP)/stamp/place
	$(call run_layout,flow/chip/place.tcl,place)

# Routing
$(CHIP)/stamp/route: $(CHIP)/place.odb $(CHIP_CORE_VIEWS) flow/chip/route.tcl $(CHIP_COMMON) FORCE
	$(call stamp,$(CHIP_KIT_VIEWS),$(chip_settings))

$(CHIP)/route.odb $(CHIP)/route.def &: $(CHIP)/stamp/route
	$(call run_layout,flow/chip/route.tcl,route)

# Final database
$(CHIP)/stamp/final: $(CHIP)/route.odb $(CHIP_CORE_VIEWS) flow/chip/final.tcl $(CHIP_COMMON) FORCE
	$(call stamp,$(CHIP_KIT_VIEWS),$(chip_settings))

$(CHIP)/final.odb $(CHIP)/final.def &: $(CHIP)/stamp/final
	$(call run_layout,flow/chip/final.tcl,final)

# Layout merge
$(CHIP)/stamp/gds: $(CHIP)/final.def $(CHIP_CORE_VIEWS) $(CHIP_CORE_GDS) flow/chip/gds.py $(CHIP_COMMON) FORCE
	$(call stamp,$(CHIP_KIT_VIEWS) $(CHIP_CELL_GDS),$(chip_settings))

$(CHIP)/merged.gds: $(CHIP)/stamp/gds
	mkdir -p $(CHIP)/logs
	$(CHIP_PYTHON) flow/chip/gds.py 2>&1 | tee $(CHIP)/logs/gds.log

# Seal ring
$(CHIP)/sealed.gds: $(CHIP)/merged.gds $(CHIP)/final.def
	die=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000; exit}' $(CHIP)/final.def); \
	echo "seal: $$die um die"; \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(CHIP_KLAYOUT_DIR) klayout -n sg13g2 -zz \
	    -r $(CHIP_KLAYOUT_DIR)/tech/scripts/sealring.py \
	    -rd input=$(CHIP)/merged.gds -rd output=$@ -rd width=$$die -rd height=$$die 2>&1 | tee $(CHIP)/logs/seal.log
	test -s $@

# Fill
$(CHIP)/final.gds: $(CHIP)/sealed.gds flow/chip/fill.py flow/chip/chip.mk $(CHIP_FILL_KIT_RULES)
	$(CHIP_PYTHON) flow/chip/fill.py 2>&1 | tee $(CHIP)/logs/fill.log

# Pad list
doc/padlist.rst: $(CHIP)/place.odb scripts/padlist.tcl flow/chip/chip.mk
	$(call run_layout,scripts/padlist.tcl,padlist)

# Draw the placed chip
doc/images/chip_floorplan.png: $(CHIP)/place.odb flow/chip/image.tcl
	$(call run_viewer,flow/chip/image.tcl)

# Draw the routed chip
doc/images/chip_final.png: export IMAGE_STAGE = final
doc/images/chip_final.png: export IMAGE_FILE = doc/images/chip_final.png
doc/images/chip_final.png: $(CHIP)/final.def flow/chip/image.tcl
	$(call run_viewer,flow/chip/image.tcl)

# Sign off the chip
chip-signoff: $(CHIP)/final.gds $(CHIP)/final.def
	signoff run signoff/gunnlod.toml --out $(CHIP)/so_full

# Early chip on an estimate of the core
# Only the rules below read the core's placement. No stage of build/chip, no
# sign-off of record and no hand-off reads the estimates.
CHIP_EARLY := build/chip_early
CHIP_CORE_DB := $(CORE)/place.odb
CHIP_EARLY_LEF := $(CHIP_EARLY)/core/gunnlod_core.lef
CHIP_EARLY_LIBS := $(foreach corner,$(CHIP_CORNERS),$(CHIP_EARLY)/core/gunnlod_core_$(corner).lib)
early_settings = CHIP_CORE_DB=$(CHIP_CORE_DB) $(chip_settings)

.PHONY: chip-early-views chip-early-synth chip-early
chip-early-views: $(CHIP_EARLY_LEF) $(CHIP_EARLY_LIBS)
chip-early-synth: $(CHIP_EARLY)/synth/gunnlod.v
chip-early: $(CHIP_EARLY)/so_early/report.json

$(CHIP_EARLY_LEF) $(CHIP_EARLY_LIBS): private CORE := $(CHIP_EARLY)
$(CHIP_EARLY_LEF) $(CHIP_EARLY_LIBS): private export CHIP_CORE_DB := $(CHIP_CORE_DB)

# Estimate the core's abstract
$(CHIP_EARLY)/stamp/core_lef: $(CHIP_CORE_DB) flow/chip/core_lef.tcl $(CHIP_COMMON) FORCE
	$(call stamp,,$(early_settings))

$(CHIP_EARLY_LEF): export CHIP_VIEW_LEF = $@
$(CHIP_EARLY_LEF): $(CHIP_EARLY)/stamp/core_lef
	$(call run_layout,flow/chip/core_lef.tcl,core_lef)

# Estimate timing views, a corner a session
# CORE_VIEW drops the driving cells, which would count into every input arc.
$(CHIP_EARLY)/stamp/core_view: $(CHIP_CORE_DB) $(SDC_FILE) flow/chip/core_view.tcl $(CHIP_COMMON) \
                               $(filter $(KIT_COPY_DIR)/%,$(SLOW_LIB_FILES) $(FAST_LIB_FILES)) FORCE
	$(call stamp,$(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(TYP_LIB_FILES),$(early_settings) $(settings))

$(CHIP_EARLY)/core/gunnlod_core_%.lib: export CHIP_VIEW_CORNER = $*
$(CHIP_EARLY)/core/gunnlod_core_%.lib: export CHIP_VIEW_LIB = $@
$(CHIP_EARLY)/core/gunnlod_core_%.lib: export CHIP_VIEW_LIBS = $(CHIP_CORE_CELLS_$*)
$(CHIP_EARLY)/core/gunnlod_core_%.lib: export CORE_VIEW = 1

$(CHIP_EARLY)/core/gunnlod_core_%.lib: $(CHIP_EARLY)/stamp/core_view
	$(call run_layout,flow/chip/core_view.tcl,core_view_$*)

# Synthesize on the estimates
$(CHIP_EARLY)/stamp/synth: $(CHIP_RTL_FILES) $(CHIP_SDC_FILE) $(CHIP_EARLY_LEF) $(CHIP_EARLY_LIBS) tools/synth_chip.tcl \
                           $(CHIP_COMMON) FORCE
	$(call stamp,$(CHIP_KIT_VIEWS),$(early_settings))

$(CHIP_EARLY)/synth/gunnlod.v: private export CHIP_DIR = $(CHIP_EARLY)
$(CHIP_EARLY)/synth/gunnlod.v: private export CHIP_SLOW_LIBS = $(CHIP_KIT_LIBS) $(CHIP_EARLY)/core/gunnlod_core_slow.lib
$(CHIP_EARLY)/synth/gunnlod.v: $(CHIP_EARLY)/stamp/synth
	$(run_chip_synthesis)

# Sign off early
$(CHIP_EARLY)/so_early/report.json: $(CHIP_EARLY)/synth/gunnlod.v $(CHIP_EARLY_LEF) $(CHIP_EARLY_LIBS) \
                                    signoff/gunnlod.toml $(CHIP_SDC_FILE)
	signoff run signoff/gunnlod.toml --early $< -D chip=$(CHIP_EARLY) -D views=$(CHIP_EARLY)/core --out $(@D)
