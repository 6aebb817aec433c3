# Flat chip DRC

# Check the core inside the chip
# A passed core GDS is taken as a black box, so make signoff-chip-flat passes a
# re-dated copy of the core's views.
include = "signoff/gunnlod.toml"
name = "gunnlod-$variant"

[vars]
variant = "flat"
