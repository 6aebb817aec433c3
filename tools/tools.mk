# Tool commands

# Name the tools
SYNTHESIS := gatesyn
ROUTER    := laypnr
VIEWER    := openroad

# Hand the router's options to the layout stages
# Each stage passes them to OpenROAD's command and stops when one is unset.
export REPAIR_DESIGN_OPTIONS  := -case_ports
export EXTRACT_OPTIONS        := -for_timing
export DETAILED_ROUTE_OPTIONS := -bridge_antennas

# Find the sign-off command's SDC helper
export SDC_HELPER_DIR := $(patsubst %/bin/,%,$(dir $(realpath $(shell command -v signoff))))

# Core synthesis
define run_synthesis
mkdir -p $(CORE)/synth $(CORE)/logs
$(SYNTHESIS) tools/synth.tcl 2>&1 | tee $(CORE)/logs/1_synth.log | awk '/^(synth|Note: \[FLOW-04[0-2]\]|ERROR|Error)/ {print; fflush()}'
endef

# Chip synthesis
define run_chip_synthesis
mkdir -p $(CHIP_DIR)/synth $(CHIP_DIR)/logs
$(SYNTHESIS) tools/synth_chip.tcl 2>&1 | tee $(CHIP_DIR)/logs/synth.log | awk '/^(synth|ERROR|Error)/ {print; fflush()}'
endef

# Run a layout stage: script, log name
layout = $(ROUTER) -no_init -no_splash -threads $(THREADS) -exit
define run_layout
mkdir -p $(CORE)/logs $(CORE)/reports
$(layout) $(1) 2>&1 | tee $(CORE)/logs/$(2).log | awk '/^([a-z_]+: |\[ERROR|Error)|passed, [0-9]+ failed$$/ {print; fflush()}'
endef

# Draw a DEF: script
# The viewer draws only in its window, kept off screen. A failing script
# leaves the window open, so a time limit ends it.
define run_viewer
mkdir -p $(CORE)/logs
QT_QPA_PLATFORM=offscreen timeout 600 $(VIEWER) -gui -no_init -no_splash -threads $(THREADS) $(1) 2>&1 | tee $(CORE)/logs/image.log | awk '/^([a-z_]+: |\[ERROR|Error)/ {print; fflush()}'
endef

# Router hooks
export ROUTE_HOOKS := tools/hooks/global_route.tcl
