# Release 1.2 metal-only ECO

ECO      := build/eco
ECO_CORE := $(ECO)/core

# Set the ECO stage
export ECO_SPARE_FLOP  := sg13g2_sdfrbpq_1
export ECO_MAX_FANOUT  := 8
export ECO_MIN_SLACK   := 0.0
export ECO_SDC_FILE    := constraints/gunnlod_core_eco.sdc
export ECO_REPEATER    := sg13g2_buf_2
export ECO_REPEATER_REACH := 600
export ECO_LAYOUT = $(layout)
ECO_SETTINGS = $(shell sed -n 's/^export \(ECO_[A-Z_]*\) .*/\1/p' eco/eco.mk)
eco_settings = $(backend_settings) $(foreach name,$(ECO_SETTINGS),$(name)=$($(name)))

.PHONY: eco-core

eco-core: $(ECO_CORE)/final.odb

# Run the ECO stage
$(ECO_CORE)/stamp/eco: $(CORE)/final.odb flow/eco/eco.tcl flow/eco/route_held.tcl $(CORE_FILL_RULES) $(SDC_FILE) $(ECO_SDC_FILE) \
                       $(BACKEND_COMMON) $(BACKEND_VIEWS) FORCE
	$(call stamp,$(RCX_RULES),$(eco_settings))

$(ECO_CORE)/final.odb $(ECO_CORE)/final.def $(ECO_CORE)/final.v &: private CORE := $(ECO_CORE)
$(ECO_CORE)/final.odb $(ECO_CORE)/final.def $(ECO_CORE)/final.v &: private THREADS := $(BACKEND_THREADS)
$(ECO_CORE)/final.odb $(ECO_CORE)/final.def $(ECO_CORE)/final.v &: private export ECO_DIR = $(ECO_CORE)
$(ECO_CORE)/final.odb $(ECO_CORE)/final.def $(ECO_CORE)/final.v &: $(ECO_CORE)/stamp/eco
	$(call run_layout,flow/eco/eco.tcl,eco)

# Patch the sources
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

$(ECO_SRC).stamp: FORCE
	eco/make_src.sh $(ECO_SRC)

# Synthesise the patched RTL
.PHONY: eco-synth
eco-synth: $(ECO)/synth/gunnlod_core.v

$(ECO)/stamp/synth: $(ECO_SRC).stamp $(SDC_FILE) tools/synth.tcl $(COMMON) $(KIT_VIEWS) FORCE
	$(call stamp,$(ECO_RTL_FILES),$(settings))

$(ECO)/synth/gunnlod_core.v: private CORE := $(ECO)
$(ECO)/synth/gunnlod_core.v: private export CORE_DIR = $(ECO)
$(ECO)/synth/gunnlod_core.v: private export RTL_FILES = $(ECO_RTL_FILES)
$(ECO)/synth/gunnlod_core.v: $(ECO)/stamp/synth
	$(run_synthesis)

# Stream and write the views
.PHONY: eco-gds eco-views
eco-gds: $(ECO_CORE)/final.gds
ECO_VIEW_DIR := $(ECO_CORE)/views
ECO_VIEWS := $(ECO_VIEW_DIR)/$(DESIGN).lef $(ECO_VIEW_DIR)/$(DESIGN).gds \
             $(foreach corner,$(CORE_VIEW_CORNERS),$(ECO_VIEW_DIR)/$(DESIGN)_$(corner).lib)
eco-views: $(ECO_VIEWS)

$(ECO_CORE)/stamp/gds: $(ECO_CORE)/final.def flow/core/gds.py $(BACKEND_COMMON) FORCE
	$(call stamp,$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(CELL_GDS_FILES),$(backend_settings))

$(ECO_CORE)/final.gds: private export CORE_DIR = $(ECO_CORE)
$(ECO_CORE)/final.gds: $(ECO_CORE)/stamp/gds
	mkdir -p $(ECO_CORE)/logs
	$(PYTHON_EXE) flow/core/gds.py 2>&1 | tee $(ECO_CORE)/logs/gds.log

$(ECO_CORE)/stamp/views: $(ECO_CORE)/final.odb flow/core/views.tcl $(SDC_FILE) $(BACKEND_COMMON) \
                         $(foreach corner,$(CORE_VIEW_CORNERS),$(CORE_VIEW_LIBS_$(corner))) FORCE
	$(call stamp,,$(backend_settings))

# Write each view alone
ECO_VIEW_ENV = CORE_DIR=$(ECO_CORE) VIEW_DIR=$(ECO_VIEW_DIR)
$(ECO_VIEW_DIR)/$(DESIGN).lef $(foreach corner,$(CORE_VIEW_CORNERS),$(ECO_VIEW_DIR)/$(DESIGN)_$(corner).lib) &: \
        private THREADS := $(BACKEND_THREADS)
$(ECO_VIEW_DIR)/$(DESIGN).lef $(foreach corner,$(CORE_VIEW_CORNERS),$(ECO_VIEW_DIR)/$(DESIGN)_$(corner).lib) &: \
        $(ECO_CORE)/stamp/views
	mkdir -p $(ECO_CORE)/logs
	$(ECO_VIEW_ENV) VIEW_CORNER=abstract $(layout) flow/core/views.tcl > $(ECO_CORE)/logs/views_abstract.log 2>&1 \
	    || { tail -n 20 $(ECO_CORE)/logs/views_abstract.log; exit 1; }
	$(foreach corner,$(CORE_VIEW_CORNERS),$(ECO_VIEW_ENV) VIEW_CORNER=$(corner) VIEW_LIBS="$(CORE_VIEW_LIBS_$(corner))" CORE_VIEW=1 \
	    $(layout) flow/core/views.tcl > $(ECO_CORE)/logs/views_$(corner).log 2>&1 \
	    || { tail -n 20 $(ECO_CORE)/logs/views_$(corner).log; exit 1; };)
	grep -h '^views: written' $(ECO_CORE)/logs/views_*.log

$(ECO_VIEW_DIR)/$(DESIGN).gds: $(ECO_CORE)/final.gds
	mkdir -p $(@D)
	cp $< $@

# Build the ECO chip
# The core's abstract equals release 1.1's byte for byte, so the chip keeps its
# routing and only the core's Liberty moves.
ECO_CHIP := $(ECO)/chip
.PHONY: eco-chip-gds
eco-chip-gds: $(ECO_CHIP)/final.gds

$(ECO_CHIP)/final.def: $(CHIP)/final.def $(CHIP)/final.odb
	mkdir -p $(@D)
	cp $(CHIP)/final.def $(CHIP)/final.odb $(@D)/
	cmp $(CHIP)/final.def $@
	cmp $(CHIP)/final.odb $(ECO_CHIP)/final.odb

$(ECO_CHIP)/merged.gds $(ECO_CHIP)/sealed.gds $(ECO_CHIP)/final.gds: private export CHIP_DIR = $(ECO_CHIP)
$(ECO_CHIP)/merged.gds $(ECO_CHIP)/sealed.gds $(ECO_CHIP)/final.gds: private export CHIP_CORE_GDS = $(ECO_VIEW_DIR)/gunnlod_core.gds
$(ECO_CHIP)/merged.gds $(ECO_CHIP)/sealed.gds $(ECO_CHIP)/final.gds: private export CHIP_CORE_LEF = $(ECO_VIEW_DIR)/gunnlod_core.lef

$(ECO_CHIP)/stamp/gds: $(ECO_CHIP)/final.def $(ECO_VIEW_DIR)/gunnlod_core.gds $(ECO_VIEW_DIR)/gunnlod_core.lef \
                       flow/chip/gds.py $(CHIP_COMMON) FORCE
	$(call stamp,$(CHIP_CELL_GDS),$(chip_settings))

$(ECO_CHIP)/merged.gds: $(ECO_CHIP)/stamp/gds
	mkdir -p $(ECO_CHIP)/logs
	$(CHIP_PYTHON) flow/chip/gds.py 2>&1 | tee $(ECO_CHIP)/logs/gds.log

$(ECO_CHIP)/sealed.gds: $(ECO_CHIP)/merged.gds $(ECO_CHIP)/final.def
	die=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000; exit}' $(ECO_CHIP)/final.def); \
	echo "seal: $$die um die"; \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(CHIP_KLAYOUT_DIR) klayout -n sg13g2 -zz \
	    -r $(CHIP_KLAYOUT_DIR)/tech/scripts/sealring.py \
	    -rd input=$(ECO_CHIP)/merged.gds -rd output=$@ -rd width=$$die -rd height=$$die 2>&1 | tee $(ECO_CHIP)/logs/seal.log
	test -s $@

$(ECO_CHIP)/final.gds: $(ECO_CHIP)/sealed.gds flow/chip/fill.py flow/chip/chip.mk $(CHIP_FILL_KIT_RULES)
	$(CHIP_PYTHON) flow/chip/fill.py 2>&1 | tee $(ECO_CHIP)/logs/fill.log

# Prove the ECO'd core equal
ECO_EQ := $(ECO)/eq
.PHONY: eco-equivalence eco-equivalence-release
eco-equivalence eco-equivalence-release: private EQ := $(ECO_EQ)
eco-equivalence: private EQ_SYNTH := $(ECO)/synth
eco-equivalence: private RTL_FILES := $(ECO_RTL_FILES)
eco-equivalence: $(ECO_CORE)/final.odb $(ECO)/synth/gunnlod_core.v $(SLOW_LIB_FILES)
	$(eco_equivalence)

eco-equivalence-release: $(ECO_CORE)/final.odb $(CORE)/final.odb eco/hold_net.py $(SLOW_LIB_FILES)
	$(eco_equivalence_release)

# Fail the ECO stage's stops once
# Each run must stop with its own message.
ECO_FAULTS := spare short open slack
.PHONY: eco-stage-faults
eco-stage-faults: private THREADS := $(BACKEND_THREADS)
eco-stage-faults: $(CORE)/final.odb
	rm -rf $(ECO)/faults
	status=0; \
	for fault in $(ECO_FAULTS); do \
	    mkdir -p $(ECO)/faults/$$fault; \
	    case $$fault in \
	        spare) settings="ECO_SPARE_FLOP=sg13g2_dfrbpq_1"; expect="no free sg13g2_dfrbpq_1" ;; \
	        short) settings="ECO_FAULT=short"; expect="eco: [1-9][0-9]* DRC markers" ;; \
	        open)  settings="ECO_FAULT=open"; expect="unrouted eco_pileup_veto" ;; \
	        slack) settings="ECO_MIN_SLACK=2.0"; expect="slack under 2.0 ns" ;; \
	    esac; \
	    if env ECO_DIR=$(ECO)/faults/$$fault $$settings $(layout) flow/eco/eco.tcl > $(ECO)/faults/$$fault/eco.log 2>&1; then \
	        echo "eco-stage-faults: $$fault ($$settings) passed the stage"; status=1; \
	    elif grep -q -E "$$expect" $(ECO)/faults/$$fault/eco.log; then \
	        echo "eco-stage-faults: $$fault ($$settings) stopped: $$(grep -m 1 '^Error' $(ECO)/faults/$$fault/eco.log)"; \
	    else \
	        echo "eco-stage-faults: $$fault ($$settings) stopped without '$$expect'"; status=1; \
	    fi; \
	done; \
	exit $$status

# Sign off both levels
# Run the core first, because the chip's levels check reads its verdict.
ECO_CORE_OUT := build/signoff/gunnlod_core-eco
ECO_CHIP_OUT := build/signoff/gunnlod-eco
.PHONY: signoff-eco-core signoff-eco-chip

signoff-eco-core: $(ECO_VIEWS) $(ECO)/synth/gunnlod_core.v $(ECO_SRC).stamp
	signoff run signoff/gunnlod_core_eco.toml $(SIGNOFF_FLAGS) --out $(ECO_CORE_OUT)

signoff-eco-chip: $(ECO_CHIP)/final.gds $(ECO_SRC).stamp
	signoff run signoff/gunnlod_eco.toml $(SIGNOFF_FLAGS) --out $(ECO_CHIP_OUT)

# Run the own checks
ECO_CHECKS := $(ECO)/checks
.PHONY: eco-checks eco-check-floorplan eco-scan-flush eco-scan-flush-chip eco-scan-capture eco-xcheck \
        eco-fill-timing

eco-checks:
	$(MAKE) --no-print-directory checks CHECKS=$(ECO_CHECKS) CHECKS_CORE_OUT=$(ECO_CORE_OUT) \
	    CHECKS_CHIP_OUT=$(ECO_CHIP_OUT) CHECKS_CORE_LEF=$(ECO_VIEW_DIR)/gunnlod_core.lef \
	    BUS_DATABASE=$(ECO_CORE)/final.odb BUS_DOC=$(ECO_CHECKS)/bus_plan.rst CORE_EXTRA_SDC=$(ECO_SDC_FILE)

eco-fill-timing:
	$(MAKE) --no-print-directory checks-fill-timing FILL_TIMING_DB=$(ECO_CORE)/final.odb \
	    FILL_TIMING_DIR=$(ECO_CHECKS)/fill_timing CORE_EXTRA_SDC=$(ECO_SDC_FILE)

# Check floorplan and scan targets
eco-check-floorplan: private CORE := $(ECO_CORE)
eco-check-floorplan: private export CORE_DIR = $(ECO_CORE)
eco-check-floorplan: private export CHECK_STAGE = final
eco-check-floorplan: $(ECO_CORE)/final.odb
	$(call run_layout,scripts/check_floorplan.tcl,check_floorplan)

# Flush and capture the chains
eco-scan-flush: $(ECO_CORE)/final.odb
	$(MAKE) --no-print-directory core-scan-flush FLUSH_DB=$(ECO_CORE)/final.odb \
	    FLUSH_REPORT=$(ECO_CORE)/reports/eco_stitch.log EQ=$(ECO)/eq

eco-scan-flush-chip: eco-scan-flush
	rm -rf $(ECO)/scan_chip
	mkdir -p $(ECO)/scan_chip
	$(call write_netlist,$(ECO_CHIP)/final.odb,$(ECO)/scan_chip/chip.v,$(ECO)/scan_chip/chip_netlist.log)
	scripts/scan_flush.sh --top gunnlod --netlist $(ECO)/scan_chip/chip.v --netlist $(ECO)/eq/flush/netlist.v \
	    $(addprefix --netlist ,$(SCAN_CHIP_PADS)) --models $(ECO)/eq/flush/cells.v \
	    --report $(ECO)/eq/flush/stitch.log --out $(ECO)/scan_chip

eco-scan-capture: eco-scan-flush
	scripts/scan_capture.sh --netlist $(ECO)/eq/flush/netlist.v --models $(ECO)/eq/flush/cells.v \
	    --report $(ECO)/eq/flush/stitch.log --design designs/gunnlod_core_eco.json --out $(ECO)/scan_capture

# Check the four-state reset
eco-xcheck:
	bash scripts/xcheck.sh --rtl $(ECO_SRC)/rtl --netlist $(ECO_CHIP_OUT)/layout/final.v \
	    --netlist $(ECO_CORE_OUT)/layout/final.v --netlist views/bondpad_70x70.v --out $(ECO)/xcheck_final

# Draw the ECO'd core
# The viewer exits with 0 even after an error, so the rule reads its log.
doc/images/core_eco.png: private CORE := $(ECO_CORE)
doc/images/core_eco.png: private export CORE_DIR = $(ECO_CORE)
doc/images/core_eco.png: private export ECO_CHANGES = $(ECO_CORE)/reports/eco_changes.txt
doc/images/core_eco.png: private export IMAGE_FILE = doc/images/core_eco.png
doc/images/core_eco.png: $(ECO_CORE)/final.def $(ECO_CORE)/reports/eco_changes.txt scripts/eco_image.tcl
	$(call run_viewer,scripts/eco_image.tcl)
	grep -q '^image: written' $(ECO_CORE)/logs/image.log

# Write the spare table
.PHONY: eco-spare-table
eco-spare-table: private CORE := $(ECO_CORE)
eco-spare-table: private export CORE_DIR = $(ECO_CORE)
eco-spare-table: private export SPARE_TABLE = doc/integration_spares_eco.rst
eco-spare-table: $(ECO_CORE)/final.odb
	$(call run_layout,scripts/spare_table.tcl,spare_table)

# Try the stage elsewhere
.PHONY: eco-stage-trial
eco-stage-trial: private THREADS := $(BACKEND_THREADS)
eco-stage-trial: $(CORE)/final.odb
	rm -rf $(ECO)/trial
	mkdir -p $(ECO)/trial
	ECO_DIR=$(ECO)/trial $(layout) flow/eco/eco.tcl > $(ECO)/trial/eco.log 2>&1; \
	status=$$?; grep -E '^(eco: |Error)' $(ECO)/trial/eco.log | grep -v 'eco: spare\|nets touched'; exit $$status

# Add the release 1.2 steps
ECO_SIGNOFF_STEPS := eco-equivalence eco-equivalence-release eco-net-changes eco-reroute-noedit eco-bench-netlists eco-bench-fault \
                     eco-shadow-fault eco-clock-rule eco-clock-rule-fault \
                     signoff-eco-core signoff-eco-chip eco-clock-paths flat-start-eco eco-base-layers eco-checks eco-fill-timing \
                     eco-check-floorplan eco-scan-flush eco-scan-flush-chip eco-scan-capture eco-xcheck \
                     eco-docs signoff-eco-core-density
.PHONY: $(filter-out flat-start-%,$(ECO_SIGNOFF_STEPS)) eco-bench-netlists eco-docs signoff-eco-core-density

CHIP_FINAL_NETLIST := build/signoff/gunnlod/layout/final.v

# Run the netlist benches
eco-bench-netlists: $(ECO_CORE)/final.v
	status=0; \
	for level in rtl core-final chip-final; do \
	    $(MAKE) --no-print-directory eco-bench ECO_BENCH_LEVEL=$$level ECO_CORE_FINAL=$(ECO_CORE)/final.v \
	        ECO_CHIP_FINAL=$(CHIP_FINAL_NETLIST) || status=1; \
	done; \
	exit $$status

# Draw and tabulate the core
eco-docs: doc/images/core_eco.png eco-spare-table eco-scan-table

# Write the scan chain table
.PHONY: eco-scan-table
eco-scan-table: doc/integration_scan_eco.rst
doc/integration_scan_eco.rst: private CORE := $(ECO_CORE)
doc/integration_scan_eco.rst: private export CORE_DIR = $(ECO_CORE)
doc/integration_scan_eco.rst: private export SCAN_TABLE = doc/integration_scan_eco.rst
doc/integration_scan_eco.rst: private export STITCH_REPORT = $(ECO_CORE)/reports/eco_stitch.log
doc/integration_scan_eco.rst: private export SCAN_TABLE_TARGET = eco-scan-table
doc/integration_scan_eco.rst: $(ECO_CORE)/final.odb $(ECO_CORE)/reports/eco_stitch.log scripts/scan_table.tcl
	$(call run_layout,scripts/scan_table.tcl,scan_table)

# Check the density rules
signoff-eco-core-density: $(ECO_CORE)/final.gds
	signoff run signoff/gunnlod_core_eco_density.toml -D variant=eco_density --only drc \
	    --out build/density/gunnlod_core-eco

# Run the flat chip DRC
FLAT_RUNS += eco
flat_chip_eco := $(ECO_CHIP)
flat_views_eco := $(ECO_VIEW_DIR)
flat-start-eco: $(ECO_CHIP)/final.gds $(ECO_VIEWS)

# Report the rerouted clock paths
.PHONY: eco-clock-paths
eco-clock-paths:
	mkdir -p $(ECO_CHECKS)
	$(PYTHON_EXE) scripts/eco_clock_paths.py --timing $(ECO_CORE_OUT)/timing --netlist $(ECO_CORE_OUT)/layout/final.v \
	    $(addprefix --liberty ,$(SLOW_LIB_FILES)) --nets $(ECO_CORE)/reports/net_changes.txt | tee $(ECO_CHECKS)/clock_paths.txt

# List the rerouted nets
.PHONY: eco-net-changes eco-reroute-noedit
eco-net-changes: $(ECO_CORE)/final.def
	$(PYTHON_EXE) eco/net_changes.py $(CORE)/final.def $(ECO_CORE)/final.def \
	    --touched $(ECO_CORE)/reports/eco_changes.txt | tee $(ECO_CORE)/reports/net_changes.txt

# Check the clock rules
# Sign-off holds rule nets to the LEF's spacing only, so rerouted clock nets are
# measured against their rule here.
.PHONY: eco-clock-rule eco-clock-rule-fault
eco-clock-rule: $(ECO_CORE)/final.def
	$(PYTHON_EXE) eco/ndr_check.py $(CORE)/final.def $(ECO_CORE)/final.def --lef $(TECH_LEF) \
	    | tee $(ECO_CORE)/reports/clock_rule.txt

eco-clock-rule-fault: $(ECO_CORE)/final.def
	mkdir -p $(ECO)/clock_rule_fault
	$(PYTHON_EXE) eco/ndr_fault.py $(ECO_CORE)/final.def $(ECO)/clock_rule_fault/moved.def \
	    --net clknet_0__0459_ --layer Metal5 --pitch 420
	if $(PYTHON_EXE) eco/ndr_check.py $(CORE)/final.def $(ECO)/clock_rule_fault/moved.def --lef $(TECH_LEF) \
	    > $(ECO)/clock_rule_fault/check.txt; then \
	    echo "eco-clock-rule-fault: the moved wire passed"; exit 1; \
	fi; \
	grep -q -E ' [1-9][0-9]* under its spacing' $(ECO)/clock_rule_fault/check.txt || { echo "eco-clock-rule-fault: failed without a spacing fault"; exit 1; }; \
	tail -n 2 $(ECO)/clock_rule_fault/check.txt

eco-reroute-noedit: private THREADS := $(BACKEND_THREADS)
eco-reroute-noedit: $(CORE)/final.odb
	rm -rf $(ECO)/reroute
	mkdir -p $(ECO)/reroute
	ECO_DIR=$(ECO)/reroute $(layout) flow/eco/reroute.tcl > $(ECO)/reroute/reroute.log 2>&1 \
	    || { tail -n 20 $(ECO)/reroute/reroute.log; exit 1; }
	$(PYTHON_EXE) eco/net_changes.py $(CORE)/final.def $(ECO)/reroute/reroute.def | tee $(ECO)/reroute/net_changes.txt

# Write the hand-off views
ECO_HANDOFF_SDC := $(ECO)/handoff_sdc/gunnlod_core_eco.sdc
.PHONY: handoff-eco
HANDOFF_SETS += handoff-eco
handoff: handoff-eco

$(ECO_HANDOFF_SDC): $(SDC_FILE) $(ECO_SDC_FILE)
	mkdir -p $(@D)
	{ echo "# Core constraints of release 1.2: $(SDC_FILE), then $(ECO_SDC_FILE); generated by make handoff-eco"; \
	  cat $(SDC_FILE) $(ECO_SDC_FILE); } > $@

handoff-eco: $(ECO_CORE)/final.odb $(ECO_CORE)/final.gds $(ECO_CHIP)/final.def $(ECO_CHIP)/final.gds $(ECO_VIEWS) $(ECO_HANDOFF_SDC)
	$(MAKE) --no-print-directory handoff-views HANDOFF=build/handoff_eco HANDOFF_WORK=build/handoff_eco_a \
	    $(ECO_HANDOFF_VARS)
	$(MAKE) --no-print-directory handoff-manifest HANDOFF=build/handoff_eco HANDOFF_WORK=build/handoff_eco_a \
	    $(ECO_HANDOFF_VARS)
	$(MAKE) --no-print-directory handoff-check HANDOFF=build/handoff_eco HANDOFF_WORK=build/handoff_eco_a \
	    $(ECO_HANDOFF_VARS)
ECO_HANDOFF_VARS = HANDOFF_DB_gunnlod_core=$(ECO_CORE)/final.odb HANDOFF_DB_gunnlod=$(ECO_CHIP)/final.odb \
    HANDOFF_GDS_gunnlod_core=$(ECO_CORE)/final.gds HANDOFF_GDS_gunnlod=$(ECO_CHIP)/final.gds \
    HANDOFF_SDC_gunnlod_core=$(ECO_HANDOFF_SDC) HANDOFF_CORE_DIR=$(ECO_CORE) HANDOFF_CHIP_DIR=$(ECO_CHIP) \
    HANDOFF_VIEW_DIR=$(ECO_VIEW_DIR) HANDOFF_ROUTE_STAMP=$(CHIP)/stamp/route \
    HANDOFF_REPORT_gunnlod_core=$(ECO_CORE_OUT)/report.json HANDOFF_REPORT_gunnlod=$(ECO_CHIP_OUT)/report.json
