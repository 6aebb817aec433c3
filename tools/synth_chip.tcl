# Chip synthesis

set design gunnlod
set out_dir $::env(CHIP_DIR)/synth
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Read the views
# The core's timing view comes last and makes u_core a black box with arcs.
foreach lib $::env(CHIP_SLOW_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)

# Keep the pads as written
set_dont_use $::env(CHIP_DONT_USE_CELLS)
set_port_buffer -none

# Read the RTL
read_rtl -top $design $::env(CHIP_RTL_FILES)

# Read the constraints
if {![info exists ::env(SDC_HELPER_DIR)] || $::env(SDC_HELPER_DIR) eq ""} {
    error "synth: SDC_HELPER_DIR is unset"
}
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(CHIP_SDC_FILE)

# Build
synthesize
report_results
report_cell_usage > $out_dir/cells.rpt
write_netlist -flat $out_dir/$design.v
puts "synth: written $out_dir/$design.v"
