# Core abstract

set_thread_count $::env(THREADS)

# Read the core
read_db $::env(CHIP_CORE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts [format "core_lef: %s from %s, %.2f x %.2f um" [$block getName] $::env(CHIP_CORE_DB) \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

# Write the abstract
# Every used layer is blocked whole, so the chip routes no signal over the core.
file mkdir [file dirname $::env(CHIP_VIEW_LEF)]
write_abstract_lef -bloat_occupied_layers $::env(CHIP_VIEW_LEF)
puts "core_lef: written $::env(CHIP_VIEW_LEF)"
