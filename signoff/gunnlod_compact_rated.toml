# Compact chip power at the rated duty
include = "signoff/gunnlod_compact.toml"

# Run with -D variant=compact_rated, so that the run's name differs from the
# compact chip's sign-off

# Average over the core's window
# make compact-power-rated includes this file in a configuration that sets the
# core's figure in the window as power.macro_mw, because sign-off otherwise
# counts the core at its whole-run figure.
[power]
from_ns = 6808.3
to_ns = 78418.3
