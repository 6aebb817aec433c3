# Compact core density rules

# Run with -D variant=compact_density --only drc
include = "signoff/gunnlod_core_compact.toml"

[decks]
density = true
