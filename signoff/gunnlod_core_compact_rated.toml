# Compact core power at the rated duty
include = "signoff/gunnlod_core_compact.toml"

# Run with -D variant=compact_rated, so that the run's name differs from the
# compact core's sign-off

# Average over the bench's settled window
# The workload run's throughput line counts the slices between the 11th and the
# 190th slice header at the output pins, whose capture edges fall at 6.8 and
# 78.4 us of 148 us. Reset, configuration, the first slices and the slices that
# the lag and idle timers close after the input stops stay out, so the hit-rate
# gates run at the rated 25 Mhits/s. make compact-power-rated finds both edges
# again from the bench and stops if either has moved.
[power]
from_ns = 6808.3
to_ns = 78418.3
