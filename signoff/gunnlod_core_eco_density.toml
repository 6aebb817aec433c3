# ECO core density rules
include = "signoff/gunnlod_core_eco.toml"

[decks]
density = true
