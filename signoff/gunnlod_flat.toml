# Flat chip DRC (gunnlod-flat)

# Core checked inside the chip
# Sign-off takes a macro of the project's own whose GDS has passed drc and lvs
# runs as a black box, and its checked copy keeps only part of the core's
# shapes. make signoff-chip-flat therefore passes a run-time copy of the
# core's views (-D views=) whose GDS carries its own library date, which no
# run of the core has judged. Run it with --only drc.
include = "signoff/gunnlod.toml"
name = "gunnlod-$variant"

[vars]
variant = "flat"
