# Chip synthesis

set design gunnlod
set out_dir $::env(CHIP_DIR)/synth
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Read the views
# Standard cells first for the units, then the pads, then the core's own
# timing view, which makes u_core a black box with arcs.
foreach lib $::env(CHIP_SLOW_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)

# Keep pads as written
# No pad may stand in for a buffer, and no buffer goes between a pad and
# the core, since the chip has no logic of its own.
set_dont_use $::env(CHIP_DONT_USE_CELLS)
set_port_buffer -none

# Read the RTL
read_rtl -top $design $::env(CHIP_RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(CHIP_SDC_FILE)

# Build
synthesize
report_results
report_cell_usage > $out_dir/cells.rpt
write_netlist -flat $out_dir/$design.v
puts "synth: written $out_dir/$design.v"
