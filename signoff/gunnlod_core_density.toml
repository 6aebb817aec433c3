# Core density rules (gunnlod_core_density)

# Density of the block alone
# The kit's density rules are written for a whole die. TopMetal2 belongs to
# the chip's supply mesh over the core and the rows leave no room for Activ
# fill, so AFil.g, TM1.c and TM2.c cannot pass on the block alone and stand in
# signoff/pending. The chip's sign-off runs the same rules over the die with
# the core's fill counted.
include = "signoff/gunnlod_core.toml"

[decks]
density = true
