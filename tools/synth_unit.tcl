# Unit synthesis for equivalence

set unit $::env(UNIT)
set out_dir $::env(UNIT_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Read the views
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
set_dont_use $::env(DONT_USE_CELLS)

# Keep every register as in the core
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_flatten_separator /

# Read the RTL
# The unit is built for area, because its constraints are the core's.
set parameters {}
foreach parameter $::env(UNIT_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $unit {*}$parameters $::env(RTL_FILES)

# Build
synthesize -stages $out_dir/stages
report_results
write_netlist -flat -paths $out_dir/$unit.v
puts "synth: written $out_dir/$unit.v"
