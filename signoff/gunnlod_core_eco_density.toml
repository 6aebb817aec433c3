# Gunnlod-EVB core partition, release 1.2 (gunnlod_core-eco_density): the
# kit's density rules on the ECO'd core with its own metal fill, as
# gunnlod_core_density.toml judges release 1.1's core. Run with
# -D variant=eco_density --only drc. The global rules AFil.g, TM1.c and TM2.c
# are written for a whole die; their misses stand in signoff/pending with
# their figures, and the chip's sign-off counts the die.
include = "signoff/gunnlod_core_eco.toml"

[decks]
density = true
