# Gunnlod-EVB chip (gunnlod): the chip's DRC with the core checked flat
# inside the chip
# The chip's sign-off (gunnlod.toml) takes the hardened core as a passed black
# box: a macro of the project's own whose GDS has a passed drc and lvs run is
# not checked inside, and the chip's checked copy keeps only part of the
# core's shapes. This variant judges the same chip GDS with the core's shapes
# whole. `make signoff-chip-flat` (flow/flat.mk) gives it, through
# -D views=, a run-time copy of the core's views whose GDS carries its own
# library date: no run of the core has judged that file, so sign-off checks
# the core inside the chip. The make target stops if the run still names the
# core as a black box. Run with --only drc.
include = "signoff/gunnlod.toml"
name = "gunnlod-$variant"

[vars]
variant = "flat"
