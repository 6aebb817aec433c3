# Core fill on TopMetal1 and Activ

# Set the switches and patterns
# Both fills stay off for the mission's core, whose base layers and stream are
# frozen.
CORE_FILL_TOPMETAL1       ?= 0
CORE_FILL_ACTIV           ?= 0
CORE_FILL_TOPMETAL1_RULES := flow/core/fill_topmetal1.json
# Square, GatPoly bar, row step, row pitch (um)
CORE_FILL_ACTIV_PATTERN   := 5.0 0 6.0 6.0
# Keep the AFil.c and AFil.d clearance
CORE_FILL_ACTIV_MARGIN    := 1.1

# Add the fill stages
# Keep these out of backend.mk, so that turning them on redoes neither the tree
# nor the route.
define core_fill_stages
ifneq ($(2),)
$(1)/stamp/final: $(2)
$(1)/stamp/final: private backend_settings += CORE_FILL_TOPMETAL1_RULES=$(2)
$(1)/final.odb $(1)/final.def: private export CORE_FILL_TOPMETAL1_RULES := $(2)
endif

# Stream through the fill script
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

# Set the chip fill patterns
$(CHIP)/final.gds $(ECO_CHIP)/final.gds: flow/device_fill.py
