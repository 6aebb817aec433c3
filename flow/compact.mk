# Compact die

# The mission's rules and scripts on a smaller outline, in build folders of
# their own: make compact-NAME makes the mission's target NAME with the
# settings below. The function is release 1.2's (the patched sources).
COMPACT      := build/compact
COMPACT_CORE := $(COMPACT)/core
COMPACT_CHIP := $(COMPACT)/chip

# Core outline
# Sized from the die (Chip floorplan and integration, Compact die).
COMPACT_CORE_SIDE        := 1576.2
COMPACT_UTILISATION      := 65
COMPACT_UTILISATION_MAX  := 71

# Pad ring channel
COMPACT_CHIP_CHANNEL := 20

# Placement
COMPACT_GUIDE_FILL    := 0.57
COMPACT_PLACE_DENSITY := 0.55
COMPACT_BANK_SPINE    := 100

# Settings of the recursive make
compact_settings = RTL_FILES="$(ECO_RTL_FILES)" NETLIST=$(COMPACT_CORE)/synth/gunnlod_core.v CHIP=$(COMPACT_CHIP) CHIP_CHANNEL=$(COMPACT_CHIP_CHANNEL) \
    CORE_SIDE=$(COMPACT_CORE_SIDE) CORE_UTILISATION=$(COMPACT_UTILISATION) \
    PLACED_UTILISATION_MAX=$(COMPACT_UTILISATION_MAX) \
    GUIDE_FILL=$(COMPACT_GUIDE_FILL) PLACE_DENSITY=$(COMPACT_PLACE_DENSITY) BANK_SPINE=$(COMPACT_BANK_SPINE) \
    CHIP_VIEWS=$(COMPACT_CORE)/views CHIP_CORE_DB=$(COMPACT_CORE)/place.odb CHIP_CORE_GDS=$(COMPACT_CORE)/final.gds
compact_make = CORE=$(COMPACT_CORE) $(MAKE) --no-print-directory $(compact_settings)

compact-%: eco-src
	$(compact_make) $*
