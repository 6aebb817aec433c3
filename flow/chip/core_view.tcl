# Core timing view of one corner

set_thread_count $::env(THREADS)
set corner $::env(CHIP_VIEW_CORNER)

# Read the core
foreach lib $::env(CHIP_VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(CHIP_CORE_DB)
set block [ord::get_db_block]

# Read the constraints
if {![info exists ::env(CORE_VIEW)] || !$::env(CORE_VIEW)} {
    error "core_view: CORE_VIEW must be 1"
}
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)

# Estimate the wires
set placed 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        incr placed
    }
}
set total [llength [$block getInsts]]
if {$placed == $total} {
    estimate_parasitics -placement
    puts "core_view: $corner, wires estimated from placement"
} else {
    puts "core_view: $corner, [expr {$total - $placed}] of $total instances unplaced, no wire estimate"
}

# Write the view
file mkdir [file dirname $::env(CHIP_VIEW_LIB)]
write_timing_model -library_name gunnlod_core_$corner -cell_name gunnlod_core $::env(CHIP_VIEW_LIB)
puts "core_view: written $::env(CHIP_VIEW_LIB)"
