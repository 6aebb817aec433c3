# Core back end

# Run on 8 threads
BACKEND_THREADS := 8

# Build the clock tree
# SRAM clocks run SRAM_CLOCK_ADVANCE ahead of their channel registers, within
# SRAM_CLOCK_TOLERANCE after routing.
export CTS_CLUSTER_SIZE        := 8
export CTS_MAX_SKEW            := 0.15
export SRAM_CLOCK_ADVANCE      := 0.6
export SRAM_CLOCK_TOLERANCE    := 0.1
# Aim below the window's centre, because global routes read the advance 0.02 to
# 0.12 ns below the extracted one.
export SRAM_CLOCK_AIM          := 0.52
# Branch each channel's SRAM clocks
export SRAM_CLOCK_CHANNEL      := 90
export SRAM_CLOCK_REPEATER_SPACING := 400
export SRAM_CLOCK_BRANCH_BUFFER := sg13g2_buf_16
export SRAM_CLOCK_BUFFER       := sg13g2_buf_4
export SRAM_CLOCK_BUFFER_SIZES := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# Limit the tree net fanout
export SRAM_CLOCK_MAX_FANOUT   := 8
# Sharpen slow clock edges
# Empty leaves the tree as the builder made it. The placement estimate read up to
# 17% under the extracted slew (0.123 against 0.148 ns), so aim below the target.
export CTS_CLOCK_SLEW          :=
export CTS_CLOCK_SLEW_BUFFER   := sg13g2_buf_16

# Repair timing in every mode
export SCENE_MODES  := func shift capture
# Repair to 0.1 ns, so that SRAM hold keeps slack after extraction.
export SETUP_MARGIN := 0.1
export HOLD_MARGIN  := 0.1

# Route globally
export ROUTE_ADJUST_METAL2 := 0.65
export ROUTE_ADJUST_METAL3 := 0.5
export ROUTE_ADJUST_UPPER  := 0.15
export ROUTE_SETUP_GATE    := 0.05
export ANTENNA_MARGIN      := 10
export RCX_RULES           := $(PLATFORM_DIR)/rcx_patterns.rules

# Fill and stream
# Use plain fill cells only, because the kit's decap cells break rule M1.b.
export FILL_CELLS      := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export CELL_GDS_FILES  := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                          $(PLATFORM_DIR)/gds/$(BANK_MACRO).gds \
                          $(PLATFORM_DIR)/gds/$(SLICE_MACRO).gds
export GDS_EMPTY_CELLS := RM_IHPSG13_1P_BITKIT_16x2_
# Fill Metal1 to Metal5
export CORE_FILL_RULES := flow/core/fill.json
PYTHON_EXE ?= python3

# Write the hand-off views
export VIEW_DIR := $(CORE)/views
CORE_VIEW_CORNERS := slow typ fast
CORE_VIEW_LIBS_slow := $(SLOW_LIB_FILES)
CORE_VIEW_LIBS_fast := $(FAST_LIB_FILES)
CORE_VIEW_LIBS_typ  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(KIT_COPY_DIR)/$(BANK_MACRO)_typ_1p20V_25C.lib \
                       $(KIT_COPY_DIR)/$(SLICE_MACRO)_typ_1p20V_25C.lib
CORE_VIEWS := $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).gds \
              $(foreach corner,$(CORE_VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib)

# Stamp the settings
BACKEND_SETTINGS = $(shell sed -n 's/^export \([A-Z0-9_]*\) .*/\1/p' flow/core/backend.mk)
backend_settings = $(settings) $(foreach name,$(BACKEND_SETTINGS),$(name)=$($(name)))
BACKEND_COMMON = $(COMMON) flow/core/backend.mk flow/core/open_scenes.tcl flow/core/sram_clock.tcl
BACKEND_VIEWS = $(KIT_VIEWS) $(FAST_LIB_FILES)

.PHONY: core-cts core-route core-final core-gds core-views core-final-image core-backend

core-cts: $(CORE)/cts.odb
core-route: $(CORE)/route.odb
core-final: $(CORE)/final.odb
core-gds: $(CORE)/final.gds
core-views: $(CORE_VIEWS)
core-final-image: doc/images/core_final.png
core-backend: core-views core-final-image

$(CORE)/cts.odb $(CORE)/cts.def $(CORE)/route.odb $(CORE)/route.def $(CORE)/final.odb \
$(CORE)/final.def $(CORE_VIEWS): private THREADS := $(BACKEND_THREADS)

# Build and repair the tree
$(CORE)/stamp/cts: $(CORE)/place.odb flow/core/cts.tcl $(SDC_FILE) $(BACKEND_COMMON) $(BACKEND_VIEWS) FORCE
	$(call stamp,,$(backend_settings))

$(CORE)/cts.odb $(CORE)/cts.def &: $(CORE)/stamp/cts
	$(call run_layout,flow/core/cts.tcl,cts)

# Route and repair
$(CORE)/stamp/route: $(CORE)/cts.odb flow/core/route.tcl $(ROUTE_HOOKS) $(SDC_FILE) $(BACKEND_COMMON) $(BACKEND_VIEWS) FORCE
	$(call stamp,$(RCX_RULES),$(backend_settings))

$(CORE)/route.odb $(CORE)/route.def &: $(CORE)/stamp/route
	$(call run_layout,flow/core/route.tcl,route)

# Fill and finish
$(CORE)/stamp/final: $(CORE)/route.odb flow/core/finish.tcl $(CORE_FILL_RULES) $(SDC_FILE) $(BACKEND_COMMON) $(BACKEND_VIEWS) FORCE
	$(call stamp,,$(backend_settings))

$(CORE)/final.odb $(CORE)/final.def &: $(CORE)/stamp/final
	$(call run_layout,flow/core/finish.tcl,final)

# Stream the layout
# The kit's cell and SRAM layouts are read at run time.
$(CORE)/stamp/gds: $(CORE)/final.def flow/core/gds.py $(BACKEND_COMMON) FORCE
	$(call stamp,$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(CELL_GDS_FILES),$(backend_settings))

$(CORE)/final.gds: $(CORE)/stamp/gds
	mkdir -p $(CORE)/logs
	$(PYTHON_EXE) flow/core/gds.py 2>&1 | tee $(CORE)/logs/gds.log

# Write the views
$(CORE)/stamp/views: $(CORE)/final.odb flow/core/views.tcl $(SDC_FILE) $(BACKEND_COMMON) \
                     $(foreach corner,$(CORE_VIEW_CORNERS),$(CORE_VIEW_LIBS_$(corner))) FORCE
	$(call stamp,,$(backend_settings))

$(VIEW_DIR)/$(DESIGN).lef: export VIEW_CORNER = abstract
$(VIEW_DIR)/$(DESIGN).lef: $(CORE)/stamp/views
	$(call run_layout,flow/core/views.tcl,views_abstract)

$(VIEW_DIR)/$(DESIGN)_%.lib: export VIEW_CORNER = $*
$(VIEW_DIR)/$(DESIGN)_%.lib: export VIEW_LIBS = $(CORE_VIEW_LIBS_$*)
$(VIEW_DIR)/$(DESIGN)_%.lib: export CORE_VIEW = 1
$(VIEW_DIR)/$(DESIGN)_%.lib: $(CORE)/stamp/views
	$(call run_layout,flow/core/views.tcl,views_$*)

$(VIEW_DIR)/$(DESIGN).gds: $(CORE)/final.gds
	mkdir -p $(@D)
	cp $< $@

# Draw the routed core
doc/images/core_final.png: export IMAGE_STAGE = final
doc/images/core_final.png: export IMAGE_FILE = doc/images/core_final.png
doc/images/core_final.png: $(CORE)/final.def flow/core/image.tcl
	$(call run_viewer,flow/core/image.tcl)
