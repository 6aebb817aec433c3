# Hand-off views

# Set the folders
HANDOFF        := build/handoff
HANDOFF_WORK   := build/handoff_a
HANDOFF_LEVELS := gunnlod_core gunnlod
HANDOFF_MODES  := func shift capture
HANDOFF_CORNERS := slow typ fast

# Pick each level's sources
HANDOFF_CORE_DIR ?= $(CORE)
HANDOFF_CHIP_DIR ?= $(CHIP)
HANDOFF_VIEW_DIR ?= $(VIEW_DIR)
HANDOFF_DB_gunnlod_core  := $(CORE)/final.odb
HANDOFF_DB_gunnlod       := $(CHIP)/final.odb
HANDOFF_GDS_gunnlod_core := $(CORE)/final.gds
HANDOFF_GDS_gunnlod      := $(CHIP)/final.gds
HANDOFF_SDC_gunnlod_core := $(SDC_FILE)
HANDOFF_SDC_gunnlod      := $(CHIP_SDC_FILE)

# Find routing and sign-off records
HANDOFF_ROUTE_STAMP ?= $(HANDOFF_CHIP_DIR)/stamp/route
HANDOFF_REPORT_gunnlod_core ?= build/signoff/gunnlod_core/report.json
HANDOFF_REPORT_gunnlod      ?= build/signoff/gunnlod/report.json

# Set extraction rules by corner
# The kit's rules hold one process corner, so all three files carry the same
# wires.
HANDOFF_RCX_slow := $(RCX_RULES)
HANDOFF_RCX_typ  := $(RCX_RULES)
HANDOFF_RCX_fast := $(RCX_RULES)

# Set Liberty and LEF
HANDOFF_IO_LIB_slow := $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
HANDOFF_IO_LIB_typ  := $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
HANDOFF_IO_LIB_fast := $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
HANDOFF_CORE_LEF := $(HANDOFF)/gunnlod_core/gunnlod_core.lef
$(foreach corner,$(HANDOFF_CORNERS),$(eval HANDOFF_LIBS_gunnlod_core_$(corner) := $(CORE_VIEW_LIBS_$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval HANDOFF_LIBS_gunnlod_$(corner) := \
    $(firstword $(CORE_VIEW_LIBS_$(corner))) $(HANDOFF_IO_LIB_$(corner)) $(HANDOFF)/gunnlod_core/gunnlod_core_$(corner).lib))
HANDOFF_LEFS_gunnlod_core := $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)
HANDOFF_LEFS_gunnlod      := $(TECH_LEF) $(SC_LEF) $(CHIP_IO_LEF) $(CHIP_BOND_LEF) $(HANDOFF_CORE_LEF)

# List each level's views
handoff_lib_views = $(if $(filter gunnlod_core,$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib))
handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .pg.v) $(call handoff_lib_views,$(1)) \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))

HANDOFF_COMMON = $(COMMON) flow/handoff.mk
handoff_settings = $(foreach name,DESIGN RCX_RULES,$(name)=$($(name)))

# Run a layout session
# A session that hangs is ended after HANDOFF_TIMEOUT seconds and fails.
HANDOFF_TIMEOUT := 900
define handoff_run
mkdir -p $(HANDOFF_WORK)/logs $(@D)
$(3) timeout $(HANDOFF_TIMEOUT) $(layout) $(1) > $(HANDOFF_WORK)/logs/$(2).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/logs/$(2).log; exit 1; }
@grep '^handoff:' $(HANDOFF_WORK)/logs/$(2).log
endef

.PHONY: handoff handoff-views handoff-manifest handoff-check

handoff-views: $(HANDOFF_VIEWS)

# Copy a view made elsewhere
define handoff_copy
$(HANDOFF_WORK)/stamp/copy_$(notdir $(1)): $(2) flow/handoff.mk FORCE
	$$(call stamp,,)

$(1): $(HANDOFF_WORK)/stamp/copy_$(notdir $(1))
	mkdir -p $$(@D)
	cp $(2) $$@
	@echo "handoff: copied $(2) to $$@"
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copy,$(HANDOFF)/$(level)/$(level).gds,$(HANDOFF_GDS_$(level)))))
$(eval $(call handoff_copy,$(HANDOFF_CORE_LEF),$(HANDOFF_VIEW_DIR)/$(DESIGN).lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF)/gunnlod_core/gunnlod_core_$(corner).lib,$(HANDOFF_VIEW_DIR)/$(DESIGN)_$(corner).lib)))

# Write the chip abstract
$(HANDOFF_WORK)/stamp/abstract_gunnlod: $(HANDOFF_DB_gunnlod) flow/handoff/abstract.tcl $(HANDOFF_COMMON) FORCE
	$(call stamp,,$(handoff_settings))

$(HANDOFF)/gunnlod/gunnlod.lef: $(HANDOFF_WORK)/stamp/abstract_gunnlod
	$(call handoff_run,flow/handoff/abstract.tcl,abstract_gunnlod,HANDOFF_DB=$(HANDOFF_DB_gunnlod) HANDOFF_OUT=$@)

# Write netlists, SPEF and SDC
define handoff_level
$(HANDOFF_WORK)/stamp/netlist_$(1): $(HANDOFF_DB_$(1)) flow/handoff/netlist.tcl $(HANDOFF_COMMON) FORCE
	$$(call stamp,,$$(handoff_settings))

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).pg.v &: $(HANDOFF_WORK)/stamp/netlist_$(1)
	$$(call handoff_run,flow/handoff/netlist.tcl,netlist_$(1),HANDOFF_LEVEL=$(1) HANDOFF_DB=$(HANDOFF_DB_$(1)) HANDOFF_OUT=$(HANDOFF)/$(1)/$(1))

$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(corner)))
$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(mode)))
endef

# Write one corner's SPEF
define handoff_spef
$(HANDOFF_WORK)/stamp/spef_$(1)_$(2): $(HANDOFF_DB_$(1)) flow/handoff/spef.tcl $(HANDOFF_COMMON) FORCE
	$$(call stamp,$(HANDOFF_RCX_$(2)),$$(handoff_settings) HANDOFF_RCX=$(HANDOFF_RCX_$(2)))

$(HANDOFF)/$(1)/$(1)_$(2).spef: $(HANDOFF_WORK)/stamp/spef_$(1)_$(2)
	$$(call handoff_run,flow/handoff/spef.tcl,spef_$(1)_$(2),HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) HANDOFF_DB=$(HANDOFF_DB_$(1)) HANDOFF_RCX=$(HANDOFF_RCX_$(2)) HANDOFF_OUT=$$@)

endef

# Write one mode's SDC
define handoff_sdc
$(HANDOFF_WORK)/stamp/sdc_$(1)_$(2): $(HANDOFF_DB_$(1)) $(HANDOFF_SDC_$(1)) $(HANDOFF_LIBS_$(1)_slow) flow/handoff/sdc.tcl $(HANDOFF_COMMON) FORCE
	$$(call stamp,,$$(handoff_settings))

$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(HANDOFF_WORK)/stamp/sdc_$(1)_$(2)
	$$(call handoff_run,flow/handoff/sdc.tcl,sdc_$(1)_$(2),HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_DB=$(HANDOFF_DB_$(1)) HANDOFF_SDC=$(HANDOFF_SDC_$(1)) HANDOFF_LIBS="$(HANDOFF_LIBS_$(1)_slow)" HANDOFF_OUT=$$@)

endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Write the manifest
# Write it on every call, because the commit and tree state change without any
# view changing.
HANDOFF_MANIFEST := $(HANDOFF)/manifest.json
handoff_source = $(strip \
    $(if $(filter %.gds,$(1)),$(HANDOFF_GDS_$(2)) $(if $(filter gunnlod,$(2)),$(HANDOFF_CHIP_DIR)/stamp/gds $(HANDOFF_CHIP_DIR)/logs/fill.log,$(HANDOFF_CORE_DIR)/stamp/gds $(HANDOFF_CORE_DIR)/logs/gds.log), \
    $(if $(filter $(HANDOFF_CORE_LEF),$(1)),$(HANDOFF_VIEW_DIR)/$(DESIGN).lef $(HANDOFF_CORE_DIR)/stamp/views $(HANDOFF_CORE_DIR)/logs/views_abstract.log, \
    $(if $(filter %.lib,$(1)),$(HANDOFF_VIEW_DIR)/$(notdir $(1)) $(HANDOFF_CORE_DIR)/stamp/views $(HANDOFF_CORE_DIR)/logs/views_$(lastword $(subst _, ,$(basename $(notdir $(1))))).log, \
    $(HANDOFF_DB_$(2))$(if $(filter %.sdc,$(1)),$(comma)$(HANDOFF_SDC_$(2)))$(if $(filter %.spef,$(1)),$(comma)$(HANDOFF_RCX_$(lastword $(subst _, ,$(basename $(notdir $(1))))))) \
    $(HANDOFF_WORK)/stamp/$(call handoff_step,$(1),$(2)) $(HANDOFF_WORK)/logs/$(call handoff_step,$(1),$(2)).log))))
comma := ,
handoff_step = $(strip $(if $(filter %.lef,$(1)),abstract_$(2),$(if $(filter %.v,$(1)),netlist_$(2), \
    $(if $(filter %.spef,$(1)),spef_$(2)_$(lastword $(subst _, ,$(basename $(notdir $(1))))), \
    sdc_$(2)_$(lastword $(subst _, ,$(basename $(notdir $(1)))))))))

handoff-manifest:
	mkdir -p $(HANDOFF_WORK)
	: > $(HANDOFF_WORK)/sources.tsv
	$(foreach level,$(HANDOFF_LEVELS),$(foreach view,$(call handoff_views,$(level)), \
	    printf '%s\t%s\t%s\t%s\t%s\n' $(level) $(view) $(call handoff_source,$(view),$(level)) >> $(HANDOFF_WORK)/sources.tsv;))
	$(PYTHON_EXE) flow/handoff/manifest.py --sources $(HANDOFF_WORK)/sources.tsv \
	    --built-on gunnlod $(HANDOFF_CHIP_DIR)/stamp/gds $(HANDOFF_CORE_LEF) $(HANDOFF)/gunnlod_core/gunnlod_core.gds \
	    --routed-on gunnlod $(HANDOFF_ROUTE_STAMP) $(HANDOFF_CORE_LEF) $(call handoff_lib_views,gunnlod_core) \
	    --signed-off gunnlod $(HANDOFF_REPORT_gunnlod) $(HANDOFF)/gunnlod/gunnlod.gds $(HANDOFF_CORE_LEF) \
	        $(call handoff_lib_views,gunnlod_core) $(HANDOFF)/gunnlod_core/gunnlod_core.gds \
	    --signed-off gunnlod_core $(HANDOFF_REPORT_gunnlod_core) $(HANDOFF)/gunnlod_core/gunnlod_core.gds \
	    --out $(HANDOFF_MANIFEST)

# List the hand-off sets
HANDOFF_SETS := handoff-release
.PHONY: handoff-release
handoff: handoff-release

handoff-release: $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory handoff-manifest
	$(MAKE) --no-print-directory handoff-check

# Refuse a concurrent hand-off
# The sets must come from the layouts that its sign-off judged.
ifneq ($(filter handoff%,$(MAKECMDGOALS)),)
ifndef SIGNOFF_RUNNING
ifneq ($(shell mkdir -p build && flock -n build/signoff.lock true || echo held),)
$(error make signoff is running in this build and writes the hand-off sets itself)
endif
endif
endif

# Check the set
# Routing may have read another core Liberty only where the chip's sign-off
# judged it with the one handed off.
handoff_check_run = HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) HANDOFF_DIR=$(HANDOFF)/$(1) \
    HANDOFF_LEFS="$(HANDOFF_LEFS_$(1))" HANDOFF_LIBS="$(HANDOFF_LIBS_$(1)_$(2))" HANDOFF_MODES="$(HANDOFF_MODES)" \
    timeout $(HANDOFF_TIMEOUT) $(layout) flow/handoff/check_views.tcl > $(HANDOFF_WORK)/logs/check_$(1)_$(2).log 2>&1 || failed=1; \
    grep -E '^(handoff-check:|\[ERROR|Error)' $(HANDOFF_WORK)/logs/check_$(1)_$(2).log || true;

handoff-check:
	@mkdir -p $(HANDOFF_WORK)/logs
	@failed=0; \
	$(PYTHON_EXE) flow/handoff/check_files.py --manifest $(HANDOFF_MANIFEST) \
	    $(foreach level,$(HANDOFF_LEVELS),--level $(level) $(HANDOFF)/$(level) $(notdir $(call handoff_views,$(level)))) \
	    || failed=1; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_check_run,$(level),$(corner)))) \
	if [ $$failed -ne 0 ]; then echo "handoff-check: FAIL"; exit 1; fi; \
	echo "handoff-check: PASS, $(words $(HANDOFF_VIEWS)) views of $(words $(HANDOFF_LEVELS)) levels"
