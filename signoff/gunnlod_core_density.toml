# Gunnlod-EVB core partition (gunnlod_core): the kit's density rules on the
# block with its own metal fill
# The core's sign-off (gunnlod_core.toml) judges everything else. The kit's
# density rules are written for a whole die: TopMetal2 belongs to the chip's
# supply mesh over the core, and the rows leave no room for Activ fill, so the
# global rules AFil.g, TM1.c and TM2.c cannot pass on the partition alone;
# they stand in signoff/pending with their figures. The chip's sign-off runs
# the same rules over the die, the core's fill counted.
include = "signoff/gunnlod_core.toml"

[decks]
density = true
