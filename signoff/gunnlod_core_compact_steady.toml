# Compact core power over the steady stream
include = "signoff/gunnlod_core_compact.toml"

# Average from the first to the last slice header at the output pins
# The workload run streams its slices from 2.6 to 95.1 us of 148 us. Reset,
# configuration and the drain stay out, so the hit-rate gates run near the rated
# 25 Mhits/s. make compact-power-steady finds both headers again from the bench
# and stops if either has moved.
[power]
from_ns = 2613.3
to_ns = 95073.3
