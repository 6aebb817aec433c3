# Chip stage opening

set_thread_count $::env(THREADS)
set chip_dir $::env(CHIP_DIR)

# Read the slow views
foreach lib $::env(CHIP_SLOW_LIBS) {
    read_liberty $lib
}
if {$stage_input eq "netlist"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    read_lef $::env(CHIP_IO_LEF)
    read_lef $::env(CHIP_BOND_LEF)
    read_lef $::env(CHIP_CORE_LEF)
    read_verilog $chip_dir/synth/gunnlod.v
    link_design gunnlod
} else {
    read_db $chip_dir/$stage_input.odb
}

# Set constraints and wires
read_sdc $::env(CHIP_SDC_FILE)
source $::env(RC_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
# Name the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
puts "open: gunnlod from $stage_input, [llength [$block getInsts]] instances"
