# Core flow settings

# Name the design
export DESIGN       := gunnlod_core
export NBINS        ?= 36
export SIGNOFF_MODE ?= func
export THREADS      ?= 4

# Point to the kit views
export FLOW_HOME    ?= /opt/orfs/flow
export PDK_ROOT     ?= /opt/pdk
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF       := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export BANK_MACRO   := RM_IHPSG13_1P_256x48_c2_bm_bist
export SLICE_MACRO  := RM_IHPSG13_1P_512x64_c2_bm_bist
export MACRO_LEFS   := $(PLATFORM_DIR)/lef/$(BANK_MACRO).lef $(PLATFORM_DIR)/lef/$(SLICE_MACRO).lef
export RC_FILE      := $(PLATFORM_DIR)/setRC.tcl

# List Liberty, SRAMs last
export KIT_COPY_DIR   := build/core/kit
export SLOW_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(KIT_COPY_DIR)/$(BANK_MACRO)_slow_1p08V_125C.lib \
                         $(KIT_COPY_DIR)/$(SLICE_MACRO)_slow_1p08V_125C.lib
export FAST_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(KIT_COPY_DIR)/$(BANK_MACRO)_fast_1p32V_m55C.lib \
                         $(KIT_COPY_DIR)/$(SLICE_MACRO)_fast_1p32V_m55C.lib

# Keep cells out of synthesis and repair
# Clock gates come only from the gl_ckgate wrapper and scan twins only from the
# scan swap. The kit bars sighold and dfrbp_2.
export DONT_USE_CELLS := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 \
                         sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*

# Size the floorplan
export CORE_UTILISATION := 56
export PLACED_UTILISATION_MAX := 62
# Keep the outline frozen at commit 9e67a8e (1660.32 um core side), because
# later synthesis runs vary a little with the constraints.
export CORE_SIDE        ?= 1660.32
export CORE_MARGIN_X    := 7.68
export CORE_MARGIN_Y    := 7.56
export BANK_CHANNEL     := 90
export BANK_SPINE       := 100
export BANK_BACK_GAP    := 4.2
export SLICE_CHANNEL    := 90
export MACRO_HALO       := 10
export PIN_PITCH_SIDE   := 20
export PIN_PITCH_SOUTH  := 40

# Set the routing layers
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := TopMetal1

# Set the scan chains
export SCAN_CHAINS      := 8
export SCAN_FLOP_MAP    := sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
                           sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
export SCAN_LOCKUP_CELL := sg13g2_dllrq_1
export SCAN_MUX_CELL    := sg13g2_mux2_2
export SCAN_TIE_CELL    := sg13g2_tiehi

# Set the placement density
# At 0.60 up to 4 gcell edges beside the bank pins overflowed, and at 0.55 none.
export PLACE_DENSITY    ?= 0.55

# Set the placement guides
# Every output port keeps an OUTPUT_PORT_BUFFER through hold repair.
export PLACE_GUIDES       ?= output ring station links merge hist sort framer coinc
export OUTPUT_GROUP_DEPTH ?= 40
export GUIDE_FILL         ?= 0.5
export OUTPUT_PORT_BUFFER ?= sg13g2_buf_4
# Give out_clk a larger buffer, or the same when empty
export OUTPUT_CLOCK_BUFFER ?=
# Split rst_n at its pin
export RESET_SPLIT_BUFFER ?= sg13g2_buf_4
