# Compact die, revision B

COMPACT      := build/compact
COMPACT_CORE := $(COMPACT)/core
COMPACT_CHIP := $(COMPACT)/chip

# Core outline
COMPACT_CORE_SIDE       := 1576.2
COMPACT_UTILISATION     := 62
COMPACT_UTILISATION_MAX := 68

# Pad ring channel
COMPACT_CHIP_CHANNEL := 20

# Placement
# Guides at 0.57 leave the control ring room in the shorter logic band.
COMPACT_GUIDE_FILL    := 0.57
COMPACT_PLACE_DENSITY := 0.55

# Clock slew aim of the tree stage
# Below the check's 0.150 ns, because the tree stage's estimate reads up to 17%
# under the extracted slew.
COMPACT_CLOCK_SLEW := 0.135

# Forwarded clock's port buffer
# The chip's wire from the core's out_clk to its pad (about 270 um, 76 fF with
# the pad) took a buf_4's edge from 0.142 to 0.195 ns at slow. A layout with a
# buf_16 read 0.080 ns at the pad. The tree stage swaps it in.
COMPACT_CLOCK_OUTPUT_BUFFER := sg13g2_buf_16

# Pass settings to the recursive make
# The core's folder goes through the environment, because the chip's rules
# set CORE for their own stages.
compact_settings = RTL_FILES="$(REVB_RTL_FILES)" NETLIST=$(COMPACT_CORE)/synth/gunnlod_core.v \
    CHIP=$(COMPACT_CHIP) CHIP_CHANNEL=$(COMPACT_CHIP_CHANNEL) \
    CORE_SIDE=$(COMPACT_CORE_SIDE) CORE_UTILISATION=$(COMPACT_UTILISATION) \
    TARGET_UTILISATION=$(COMPACT_UTILISATION) PLACED_UTILISATION_MAX=$(COMPACT_UTILISATION_MAX) \
    GUIDE_FILL=$(COMPACT_GUIDE_FILL) PLACE_DENSITY=$(COMPACT_PLACE_DENSITY) \
    CORE_FILL_TOPMETAL1=1 CORE_FILL_ACTIV=1 CTS_CLOCK_SLEW=$(COMPACT_CLOCK_SLEW) \
    OUTPUT_CLOCK_BUFFER=$(COMPACT_CLOCK_OUTPUT_BUFFER)
compact_make = CORE=$(COMPACT_CORE) $(MAKE) --no-print-directory $(compact_settings)

compact-%: revb-src
	$(compact_make) $*

# Sign off core, then chip
COMPACT_CORE_OUT := build/signoff/gunnlod_core-compact
COMPACT_CHIP_OUT := build/signoff/gunnlod-compact
COMPACT_CHECKS   := $(COMPACT)/checks
.PHONY: signoff-compact-core signoff-compact-chip signoff-compact-core-density compact-flow

compact-flow: revb-src
	$(compact_make) core-views chip-gds

signoff-compact-core: compact-flow
	signoff run signoff/gunnlod_core_compact.toml $(SIGNOFF_FLAGS) --out $(COMPACT_CORE_OUT)

signoff-compact-chip: compact-flow
	signoff run signoff/gunnlod_compact.toml $(SIGNOFF_FLAGS) --out $(COMPACT_CHIP_OUT)

# Check core density alone
signoff-compact-core-density: compact-flow
	signoff run signoff/gunnlod_core_compact_density.toml -D variant=compact_density --only drc \
	    --out build/density/gunnlod_core-compact

# Run own checks
.PHONY: compact-feed-points compact-checks compact-fill-timing compact-check-floorplan compact-scan-flush \
        compact-scan-flush-chip compact-scan-capture compact-xcheck compact-bench compact-docs \
                         signoff-compact-core-density

compact-feed-points:
	$(compact_make) checks-feed-points CHECKS=$(COMPACT_CHECKS) FEED_DATABASE=$(COMPACT_CHIP)/pdn.odb \
	    FEED_CONFIG=signoff/gunnlod_compact.toml

compact-checks:
	$(compact_make) checks CHECKS=$(COMPACT_CHECKS) CHECKS_CORE_OUT=$(COMPACT_CORE_OUT) \
	    CHECKS_CHIP_OUT=$(COMPACT_CHIP_OUT) CHECKS_CORE_LEF=$(COMPACT_CORE)/views/gunnlod_core.lef \
	    BUS_DATABASE=$(COMPACT_CORE)/final.odb BUS_SPEF=$(COMPACT_CORE_OUT)/parasitics/slow_1p08V_125C.spef \
	    BUS_DOC=doc/bus_plan_compact.rst BUS_TITLE="Bus plan, compact die revision B" BUS_TARGET=compact-checks

compact-fill-timing:
	$(compact_make) checks-fill-timing CHECKS=$(COMPACT_CHECKS) FILL_TIMING_DB=$(COMPACT_CORE)/final.odb \
	    FILL_TIMING_DIR=$(COMPACT_CHECKS)/fill_timing

compact-check-floorplan:
	$(compact_make) core-check-floorplan

compact-scan-flush:
	$(compact_make) core-scan-flush FLUSH_DB=$(COMPACT_CORE)/final.odb FLUSH_REPORT=$(COMPACT_CORE)/logs/place.log \
	    EQ=$(COMPACT)/eq

compact-scan-flush-chip: compact-scan-flush
	$(compact_make) scan-flush-chip -o scan-flush-final SCAN_CHIP=$(COMPACT)/scan_chip SCAN_CORE=$(COMPACT)/eq/flush

compact-scan-capture: compact-scan-flush
	scripts/scan_capture.sh --netlist $(COMPACT)/eq/flush/netlist.v --models $(COMPACT)/eq/flush/cells.v \
	    --report $(COMPACT)/eq/flush/stitch.log --design designs/gunnlod_core_revb.json --out $(COMPACT)/scan_capture

compact-xcheck: revb-src
	bash scripts/xcheck.sh --rtl $(REVB_SRC)/rtl --netlist $(COMPACT_CHIP_OUT)/layout/final.v \
	    --netlist $(COMPACT_CORE_OUT)/layout/final.v --netlist views/bondpad_70x70.v --out $(COMPACT)/xcheck_final

# Check the clock slew on sign-off's wires
# The core alone, behind its port budgets' driver and load, then the chip with
# both levels' parasitics, which reads the pads' clock nets.
.PHONY: compact-clock-slew
compact-clock-slew:
	status=0; \
	$(compact_make) checks-clock-slew CHECKS=$(COMPACT_CHECKS) CLOCK_SLEW_DATABASE=$(COMPACT_CORE)/final.odb \
	    CLOCK_SLEW_SPEF_DIR=$(COMPACT_CORE_OUT)/parasitics CLOCK_SLEW_DIR=$(COMPACT_CHECKS)/clock_slew/core || status=1; \
	$(compact_make) checks-clock-slew CHECKS=$(COMPACT_CHECKS) CLOCK_SLEW_LEVEL=chip \
	    CLOCK_SLEW_CHIP_OUT=$(COMPACT_CHIP_OUT) CLOCK_SLEW_CORE_OUT=$(COMPACT_CORE_OUT) \
	    CLOCK_SLEW_DIR=$(COMPACT_CHECKS)/clock_slew/chip || status=1; \
	exit $$status

# List the shift steps across gates
.PHONY: compact-shift-crossings
compact-shift-crossings:
	$(compact_make) checks-shift-crossings CHECKS=$(COMPACT_CHECKS) CROSSINGS_DATABASE=$(COMPACT_CORE)/final.odb \
	    CROSSINGS_SPEF=$(COMPACT_CORE_OUT)/parasitics/fast_1p32V_m40C.spef CROSSINGS_TARGET=compact-shift-crossings

# Run the bench on the netlists
COMPACT_BENCH_LEVELS ?= core-synth core-final chip-final
compact-bench: revb-src
	status=0; \
	for level in $(COMPACT_BENCH_LEVELS); do \
	    (cd $(REVB_SRC) && CORE_SYNTH=$(abspath $(COMPACT_CORE)/synth/gunnlod_core.v) \
	     CORE_FINAL=$(abspath $(COMPACT_CORE_OUT)/layout/final.v) CHIP_FINAL=$(abspath $(COMPACT_CHIP_OUT)/layout/final.v) \
	     THREADS=$(ECO_BENCH_THREADS) scripts/bench_runs.sh --level $$level --scatter --shadow \
	         $(if $(filter verilator,$(ECO_BENCH_SIM)),--sim verilator) \
	         --out $(abspath $(COMPACT)/bench/$$level)) || status=1; \
	done; \
	exit $$status

# Map congestion, draw pictures
COMPACT_MAP_LEFS := $(addprefix --lef ,$(SC_LEF) $(MACRO_LEFS))
compact-docs: doc/images/compact_place.png doc/images/compact_final.png doc/images/compact_chip.png \
              doc/integration_scan_compact.rst
	$(PYTHON_EXE) scripts/congestion_map.py --def $(COMPACT_CORE)/place.def \
	    --report $(COMPACT_CORE)/reports/place_congestion.rpt $(COMPACT_MAP_LEFS) --png doc/images/compact_congestion.png
	$(PYTHON_EXE) scripts/congestion_map.py --def $(COMPACT_CORE)/route.def \
	    --report $(COMPACT_CORE)/reports/route_congestion.rpt $(COMPACT_MAP_LEFS) \
	    --png doc/images/compact_route_congestion.png
	$(compact_make) -B doc/padlist.rst -o $(COMPACT_CHIP)/place.odb PADLIST_STAGE=final PADLIST_RST=doc/padlist_compact.rst \
	    PADLIST_TITLE="Pad list, compact die revision B"

doc/images/compact_place.png doc/images/compact_final.png: private CORE := $(COMPACT_CORE)
doc/images/compact_place.png doc/images/compact_final.png: private export CORE_DIR = $(COMPACT_CORE)
doc/images/compact_place.png: private export IMAGE_FILE = doc/images/compact_place.png
doc/images/compact_place.png: $(COMPACT_CORE)/place.def flow/core/image.tcl
	$(call run_viewer,flow/core/image.tcl)

doc/images/compact_final.png: private export IMAGE_STAGE = final
doc/images/compact_final.png: private export IMAGE_FILE = doc/images/compact_final.png
doc/images/compact_final.png: $(COMPACT_CORE)/final.def flow/core/image.tcl
	$(call run_viewer,flow/core/image.tcl)

doc/images/compact_chip.png: private CORE := $(COMPACT_CHIP)
doc/images/compact_chip.png: private export CHIP_DIR = $(COMPACT_CHIP)
doc/images/compact_chip.png: private export CHIP_CORE_LEF = $(COMPACT_CORE)/views/gunnlod_core.lef
doc/images/compact_chip.png: private export IMAGE_STAGE = final
doc/images/compact_chip.png: private export IMAGE_FILE = doc/images/compact_chip.png
doc/images/compact_chip.png: $(COMPACT_CHIP)/final.def flow/chip/image.tcl
	$(call run_viewer,flow/chip/image.tcl)

# Write the scan chain table
doc/integration_scan_compact.rst: private CORE := $(COMPACT_CORE)
doc/integration_scan_compact.rst: private export CORE_DIR = $(COMPACT_CORE)
doc/integration_scan_compact.rst: private export SCAN_TABLE = doc/integration_scan_compact.rst
doc/integration_scan_compact.rst: private export STITCH_REPORT = $(COMPACT_CORE)/logs/place.log
doc/integration_scan_compact.rst: private export SCAN_TABLE_TARGET = compact-docs
doc/integration_scan_compact.rst: $(COMPACT_CORE)/final.odb scripts/scan_table.tcl
	$(call run_layout,scripts/scan_table.tcl,scan_table)

# Hand off both levels
COMPACT_HANDOFF_VARS = HANDOFF=$(COMPACT)/handoff HANDOFF_WORK=$(COMPACT)/handoff_a \
    HANDOFF_REPORT_gunnlod_core=$(COMPACT_CORE_OUT)/report.json HANDOFF_REPORT_gunnlod=$(COMPACT_CHIP_OUT)/report.json
HANDOFF_SETS += handoff-compact
.PHONY: handoff-compact
handoff: handoff-compact

handoff-compact: revb-src
	$(compact_make) handoff-views $(COMPACT_HANDOFF_VARS)
	$(compact_make) handoff-manifest $(COMPACT_HANDOFF_VARS)
	$(compact_make) handoff-check $(COMPACT_HANDOFF_VARS)

# Queue the flat chip DRC
FLAT_RUNS += compact
flat_chip_compact := $(COMPACT_CHIP)
flat_views_compact := $(COMPACT_CORE)/views
flat-start-compact: compact-flow

# List release steps
COMPACT_SIGNOFF_STEPS := compact-flow signoff-compact-core compact-shift-crossings signoff-compact-chip \
                         compact-clock-slew flat-start-compact compact-feed-points compact-checks compact-fill-timing \
                         compact-check-floorplan compact-scan-flush compact-scan-flush-chip compact-scan-capture \
                         compact-xcheck compact-bench revb-equivalence revb-equivalence-units revb-equivalence-routed \
                         revb-bench-compare \
                         compact-docs signoff-compact-core-density
