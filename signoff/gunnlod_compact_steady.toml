# Compact chip power over the steady stream
include = "signoff/gunnlod_compact.toml"

# Average from the first to the last slice header at the output pins
# The window is the core's. make compact-power-steady includes this file in a
# configuration that sets the core's steady figure as power.macro_mw, because
# sign-off otherwise counts the core at its whole-run figure.
[power]
from_ns = 2613.3
to_ns = 95073.3
