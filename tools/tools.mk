# Tool commands

# Tools and their versions
SYNTHESIS := gatesyn
ROUTER    := laypnr
VIEWER    := openroad

# Synthesis
# The script reads its settings from the environment (flow/common.mk).
define run_synthesis
mkdir -p $(CORE)/synth $(CORE)/logs
$(SYNTHESIS) tools/synth.tcl 2>&1 | tee $(CORE)/logs/1_synth.log | awk '/^(synth|Note: \[FLOW-04[0-2]\]|ERROR|Error)/ {print; fflush()}'
endef

# Layout stage: script, log name
# The router runs the OpenROAD scripts of flow/core with a pinned thread count.
layout = $(ROUTER) -no_init -no_splash -threads $(THREADS) -exit
define run_layout
mkdir -p $(CORE)/logs $(CORE)/reports
$(layout) $(1) 2>&1 | tee $(CORE)/logs/$(2).log | awk '/^([a-z_]+: |\[ERROR|Error)|passed, [0-9]+ failed$$/ {print; fflush()}'
endef

# Picture of a DEF: script
# The viewer draws only with its window, which stays off screen. The window
# outlives a failing script, so a time limit ends it.
define run_viewer
mkdir -p $(CORE)/logs
QT_QPA_PLATFORM=offscreen timeout 600 $(VIEWER) -gui -no_init -no_splash -threads $(THREADS) $(1) 2>&1 | tee $(CORE)/logs/image.log | awk '/^([a-z_]+: |\[ERROR|Error)/ {print; fflush()}'
endef

# Router hooks
export ROUTE_HOOKS := tools/hooks/global_route.tcl
