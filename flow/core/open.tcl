# Stage opening

set_thread_count $::env(THREADS)
set core_dir $::env(CORE_DIR)

# Read the views
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
if {$stage_input eq "netlist"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
} else {
    read_db $core_dir/$stage_input.odb
}

# Set constraints and wires
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
puts "open: $::env(DESIGN) from $stage_input, [llength [$block getInsts]] instances"
