# Release 1.2: the pile-up veto as a metal-only ECO on release 1.1's routed core
# (eco/README.rst). Release 1.1 is built first by its own rules; the ECO
# stage reads its final database and writes build/eco.

ECO      := build/eco
ECO_CORE := $(ECO)/core

# ECO stage settings
# The change uses spare flip-flops of this type, keeps every touched net at
# the kit's fanout limit, and stops on any slack under ECO_MIN_SLACK. Metal
# fill is stripped ECO_FILL_MARGIN um round the tiles that new routes cross
# and redrawn ECO_FILL_INSET um inside them (half the fill spacing).
export ECO_SPARE_FLOP  := sg13g2_sdfrbpq_1
export ECO_MAX_FANOUT  := 8
export ECO_FILL_MARGIN := 1.0
export ECO_FILL_INSET  := 0.3
export ECO_MIN_SLACK   := 0.0
export ECO_SDC_FILE    := constraints/gunnlod_core_eco.sdc
ECO_SETTINGS = $(shell sed -n 's/^export \(ECO_[A-Z_]*\) .*/\1/p' eco/eco.mk)
eco_settings = $(backend_settings) $(foreach name,$(ECO_SETTINGS),$(name)=$($(name)))

.PHONY: eco-core

eco-core: $(ECO_CORE)/final.odb

# ECO stage on release 1.1's routed core
$(ECO_CORE)/stamp/eco: $(CORE)/final.odb flow/eco/eco.tcl $(CORE_FILL_RULES) $(SDC_FILE) $(ECO_SDC_FILE) \
                       $(BACKEND_COMMON) $(BACKEND_VIEWS) FORCE
	$(call stamp,$(RCX_RULES),$(eco_settings))

$(ECO_CORE)/final.odb $(ECO_CORE)/final.def $(ECO_CORE)/final.v &: private CORE := $(ECO_CORE)
$(ECO_CORE)/final.odb $(ECO_CORE)/final.def $(ECO_CORE)/final.v &: private THREADS := $(BACKEND_THREADS)
$(ECO_CORE)/final.odb $(ECO_CORE)/final.def $(ECO_CORE)/final.v &: private export ECO_DIR = $(ECO_CORE)
$(ECO_CORE)/final.odb $(ECO_CORE)/final.def $(ECO_CORE)/final.v &: $(ECO_CORE)/stamp/eco
	$(call run_layout,flow/eco/eco.tcl,eco)

# Patched sources
# eco/patches applied in name order to a copy of the sources (eco-src).
ECO_SRC := $(ECO)/src
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

# Synthesis of the patched RTL
# The reference of the ECO's equivalence check (files.synth of its sign-off),
# synthesised by release 1.1's script and settings.
.PHONY: eco-synth
eco-synth: $(ECO)/synth/gunnlod_core.v

$(ECO)/stamp/synth: $(ECO_SRC)/stamp $(SDC_FILE) tools/synth.tcl $(COMMON) $(KIT_VIEWS) FORCE
	$(call stamp,$(ECO_RTL_FILES),$(settings))

$(ECO)/synth/gunnlod_core.v: private CORE := $(ECO)
$(ECO)/synth/gunnlod_core.v: private export CORE_DIR = $(ECO)
$(ECO)/synth/gunnlod_core.v: private export RTL_FILES = $(ECO_RTL_FILES)
$(ECO)/synth/gunnlod_core.v: $(ECO)/stamp/synth
	$(run_synthesis)

# Stream and views of the ECO'd core
# Release 1.1's scripts, pointed at the ECO's folder.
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

# Each view in a session of its own, as release 1.1's are written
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

# The chip on the ECO'd core
# Release 1.1's chip database is kept whole; its layout merge, seal ring and
# fill are redone with the ECO'd core's layout, by release 1.1's scripts.
ECO_CHIP := $(ECO)/chip
.PHONY: eco-chip-gds
eco-chip-gds: $(ECO_CHIP)/final.gds

$(ECO_CHIP)/final.def: $(CHIP)/final.def $(CHIP)/final.odb
	mkdir -p $(@D)
	cp $(CHIP)/final.def $(CHIP)/final.odb $(@D)/

$(ECO_CHIP)/merged.gds $(ECO_CHIP)/sealed.gds $(ECO_CHIP)/final.gds: private export CHIP_DIR = $(ECO_CHIP)
$(ECO_CHIP)/merged.gds $(ECO_CHIP)/sealed.gds $(ECO_CHIP)/final.gds: private export CHIP_CORE_GDS = $(ECO_CORE)/final.gds
$(ECO_CHIP)/merged.gds $(ECO_CHIP)/sealed.gds $(ECO_CHIP)/final.gds: private export CHIP_CORE_LEF = $(ECO_VIEW_DIR)/gunnlod_core.lef

$(ECO_CHIP)/stamp/gds: $(ECO_CHIP)/final.def $(ECO_CORE)/final.gds $(ECO_VIEW_DIR)/gunnlod_core.lef flow/chip/gds.py $(CHIP_COMMON) FORCE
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

# Equivalence
# The ECO'd core against the patched RTL, with the patched RTL's synthesis
# stages as hints; and the ECO'd core, pileup_veto held at 0, against release
# 1.1's routed core. Only exit 0 of eqcheck passes.
ECO_EQ := $(ECO)/eq
.PHONY: eco-equivalence eco-equivalence-release
eco-equivalence eco-equivalence-release: private EQ := $(ECO_EQ)
eco-equivalence: private EQ_SYNTH := $(ECO)/synth
eco-equivalence: private RTL_FILES := $(ECO_RTL_FILES)
eco-equivalence: $(ECO_CORE)/final.odb $(ECO)/synth/gunnlod_core.v $(SLOW_LIB_FILES)
	$(call prepare_job,patched)
	$(call write_netlist,$(ECO_CORE)/final.odb,$(ECO_EQ)/patched/in/netlist.v,$(ECO_EQ)/patched/netlist.log)
	tools/eqcheck/run.sh $(ECO_EQ)/patched eco_patched_rtl

eco-equivalence-release: $(ECO_CORE)/final.odb $(CORE)/final.odb eco/release_job.yaml eco/hold_net.py $(SLOW_LIB_FILES)
	$(call prepare_job,release)
	rm -rf $(ECO_EQ)/release/in/stages $(ECO_EQ)/release/in/ref.v
	$(call write_netlist,$(CORE)/final.odb,$(ECO_EQ)/release/in/release.v,$(ECO_EQ)/release/release_netlist.log)
	$(call write_netlist,$(ECO_CORE)/final.odb,$(ECO_EQ)/release/eco.v,$(ECO_EQ)/release/eco_netlist.log)
	$(PYTHON_EXE) eco/hold_net.py --net eco_pileup_veto --value 0 $(ECO_EQ)/release/eco.v $(ECO_EQ)/release/in/eco_held.v
	libraries=$$(for lib in $(SLOW_LIB_FILES); do printf "'%s', " "$$(realpath $$lib)"; done); \
	sed -e "s|@LIBERTY@|$${libraries%, }|" -e 's|@THREADS@|$(THREADS)|' eco/release_job.yaml > $(ECO_EQ)/release/job.yaml
	tools/eqcheck/run.sh $(ECO_EQ)/release eco_held_release
