# Core back end: clock tree, routing, fill, GDS and hand-off views

# Threads
# The back-end stages run on 8 threads, whatever the stages before them use.
BACKEND_THREADS := 8

# Clock tree
# The kit's fanout limit of 8 binds the clock tree's leaves. SRAM clocks
# run SRAM_CLOCK_ADVANCE ahead of their channel registers (specification,
# Physical plan, Read-path budgets); the route stage stops when one lies
# outside SRAM_CLOCK_TOLERANCE of it on the extracted routes.
export CTS_CLUSTER_SIZE        := 8
export CTS_MAX_SKEW            := 0.15
export SRAM_CLOCK_ADVANCE      := 0.6
export SRAM_CLOCK_TOLERANCE    := 0.1
# The clock tree stage judges the SRAM clocks on global routes, where an
# advance reads 0.02 to 0.12 ns below the extracted one: it aims below the
# window's centre and stops outside SRAM_CLOCK_TOLERANCE of the aim. The
# route stage stops when an extracted advance lies outside the window.
export SRAM_CLOCK_AIM          := 0.52
# Each channel's SRAMs share one branch: a chain of branch buffers from a
# tree net to the channel, a repeater every SRAM_CLOCK_REPEATER_SPACING um,
# and one buffer beside each SRAM clock pin, sized from the list.
export SRAM_CLOCK_CHANNEL      := 90
export SRAM_CLOCK_REPEATER_SPACING := 400
export SRAM_CLOCK_BRANCH_BUFFER := sg13g2_buf_16
export SRAM_CLOCK_BUFFER       := sg13g2_buf_4
export SRAM_CLOCK_BUFFER_SIZES := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# The kit's fanout limit: a tree net takes no SRAM clock buffer beyond it.
export SRAM_CLOCK_MAX_FANOUT   := 8

# Timing repair
# Every mode of the sign-off is timed and repaired at slow and fast.
export SCENE_MODES  := func shift capture
# Hold into the SRAMs needs 0.1 ns at the placement's estimate to keep some
# slack after extraction.
export SETUP_MARGIN := 0.1
export HOLD_MARGIN  := 0.1

# Global routing
# Metal2 and Metal3 keep room for pin access; detailed routing starts only
# with setup within ROUTE_SETUP_GATE of met.
export ROUTE_ADJUST_METAL2 := 0.65
export ROUTE_ADJUST_METAL3 := 0.5
export ROUTE_ADJUST_UPPER  := 0.15
export ROUTE_SETUP_GATE    := 0.05
export ANTENNA_MARGIN      := 10
export RCX_RULES           := $(PLATFORM_DIR)/rcx_patterns.rules

# Fill and stream
# Plain fill cells only, since the kit's decap cells break rule M1.b. The
# SRAMs' GDS holds empty cells of their bit-cell kit.
export FILL_CELLS      := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export CELL_GDS_FILES  := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                          $(PLATFORM_DIR)/gds/$(BANK_MACRO).gds \
                          $(PLATFORM_DIR)/gds/$(SLICE_MACRO).gds
export GDS_EMPTY_CELLS := RM_IHPSG13_1P_BITKIT_16x2_
# Metal fill of the block, Metal1 to Metal5, from the project's rules file
export CORE_FILL_RULES := flow/core/fill.json
PYTHON_EXE ?= python3

# Hand-off views, named as the chip's sign-off reads them
export VIEW_DIR := $(CORE)/views
CORE_VIEW_CORNERS := slow typ fast
CORE_VIEW_LIBS_slow := $(SLOW_LIB_FILES)
CORE_VIEW_LIBS_fast := $(FAST_LIB_FILES)
CORE_VIEW_LIBS_typ  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(KIT_COPY_DIR)/$(BANK_MACRO)_typ_1p20V_25C.lib \
                       $(KIT_COPY_DIR)/$(SLICE_MACRO)_typ_1p20V_25C.lib
CORE_VIEWS := $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).gds \
              $(foreach corner,$(CORE_VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib)

# Stamps hold the common settings and these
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

# Clock tree and repair at both corners
$(CORE)/stamp/cts: $(CORE)/place.odb flow/core/cts.tcl $(SDC_FILE) $(BACKEND_COMMON) $(BACKEND_VIEWS) FORCE
	$(call stamp,,$(backend_settings))

$(CORE)/cts.odb $(CORE)/cts.def &: $(CORE)/stamp/cts
	$(call run_layout,flow/core/cts.tcl,cts)

# Global route, repair, antennas and detailed route
$(CORE)/stamp/route: $(CORE)/cts.odb flow/core/route.tcl $(ROUTE_HOOKS) $(SDC_FILE) $(BACKEND_COMMON) $(BACKEND_VIEWS) FORCE
	$(call stamp,$(RCX_RULES),$(backend_settings))

$(CORE)/route.odb $(CORE)/route.def &: $(CORE)/stamp/route
	$(call run_layout,flow/core/route.tcl,route)

# Fill cells, metal fill and final database
$(CORE)/stamp/final: $(CORE)/route.odb flow/core/finish.tcl $(CORE_FILL_RULES) $(SDC_FILE) $(BACKEND_COMMON) $(BACKEND_VIEWS) FORCE
	$(call stamp,,$(backend_settings))

$(CORE)/final.odb $(CORE)/final.def &: $(CORE)/stamp/final
	$(call run_layout,flow/core/finish.tcl,final)

# Stream
# The kit's cell and SRAM layouts are read at run time.
$(CORE)/stamp/gds: $(CORE)/final.def flow/core/gds.py $(BACKEND_COMMON) FORCE
	$(call stamp,$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(CELL_GDS_FILES),$(backend_settings))

$(CORE)/final.gds: $(CORE)/stamp/gds
	mkdir -p $(CORE)/logs
	$(PYTHON_EXE) flow/core/gds.py 2>&1 | tee $(CORE)/logs/gds.log

# Views: abstract, GDS and one timing view a corner, each in its own session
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

# Picture of the routed core
doc/images/core_final.png: export IMAGE_STAGE = final
doc/images/core_final.png: export IMAGE_FILE = doc/images/core_final.png
doc/images/core_final.png: $(CORE)/final.def flow/core/image.tcl
	$(call run_viewer,flow/core/image.tcl)
