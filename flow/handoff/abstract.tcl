# Chip abstract

set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# Check every port's bond pad
set shapes 0
foreach port [$block getBTerms] {
    set boxes [concat {*}[lmap pin [$port getBPins] {$pin getBoxes}]]
    if {[llength $boxes] == 0} {
        error "handoff: port [$port getName] has no pin shape"
    }
    incr shapes [llength $boxes]
}
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "handoff: %s, die %.2f x %.2f um, %d ports on %d bond pad shapes" [$block getName] \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] [llength [$block getBTerms]] $shapes]

# Write the abstract
write_abstract_lef $::env(HANDOFF_OUT)
puts "handoff: written $::env(HANDOFF_OUT)"
