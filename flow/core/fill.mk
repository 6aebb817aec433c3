# Core fill on TopMetal1 and Activ

# Switches and patterns
# Both fills are off for the mission's core, whose base layers and stream
# are frozen. A new layout turns them on with CORE_FILL_TOPMETAL1 = 1 and
# CORE_FILL_ACTIV = 1. The Activ pattern is a square, a GatPoly bar width
# (0 for none), a row step and a row pitch (um): 5 um squares 1 um apart,
# the kit's largest Activ fill at its fill spacing. Cells keep
# CORE_FILL_ACTIV_MARGIN um from the fill, the larger of AFil.c (Cont and
# GatPoly) and AFil.d (NWell).
CORE_FILL_TOPMETAL1       ?= 0
CORE_FILL_ACTIV           ?= 0
CORE_FILL_TOPMETAL1_RULES := flow/core/fill_topmetal1.json
CORE_FILL_ACTIV_PATTERN   := 5.0 0 6.0 6.0
CORE_FILL_ACTIV_MARGIN    := 1.1

# Settings of the final and stream stages alone
# They stay out of backend.mk, whose content every back-end stamp holds, so
# that turning them on redoes neither the clock tree nor the route.
# $(call core_fill_stages,FOLDER,RULES,PATTERN) gives a core build folder
# TopMetal1 fill from RULES and Activ fill of PATTERN, either one empty for
# none. The folder of CORE takes the switches.
define core_fill_stages
ifneq ($(2),)
$(1)/stamp/final: $(2)
$(1)/stamp/final: private backend_settings += CORE_FILL_TOPMETAL1_RULES=$(2)
$(1)/final.odb $(1)/final.def: private export CORE_FILL_TOPMETAL1_RULES := $(2)
endif

# Stream through the fill script, which runs the stream script it is given
ifneq ($(2)$(3),)
$(1)/stamp/gds: flow/core/stream_fill.py flow/device_fill.py
$(1)/stamp/gds: private backend_settings += CORE_FILL_TOPMETAL1_RULES=$(2) CORE_FILL_ACTIV_PATTERN=$(3) \
                                            CORE_FILL_ACTIV_MARGIN=$(CORE_FILL_ACTIV_MARGIN)
$(1)/final.gds: private export CORE_FILL_ACTIV_PATTERN := $(3)
$(1)/final.gds: private export CORE_FILL_ACTIV_MARGIN := $(CORE_FILL_ACTIV_MARGIN)
$(1)/final.gds: private PYTHON_EXE := $(PYTHON_EXE) flow/core/stream_fill.py
endif
endef

core_fill_rules   = $(if $(filter 1,$(CORE_FILL_TOPMETAL1)),$(CORE_FILL_TOPMETAL1_RULES))
core_fill_pattern = $(if $(filter 1,$(CORE_FILL_ACTIV)),$(CORE_FILL_ACTIV_PATTERN))
$(eval $(call core_fill_stages,$(CORE),$(core_fill_rules),$(core_fill_pattern)))

# Chip fill patterns
$(CHIP)/final.gds $(ECO_CHIP)/final.gds: flow/device_fill.py
