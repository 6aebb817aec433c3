# Hand-off netlists

set_thread_count $::env(THREADS)
set level $::env(HANDOFF_LEVEL)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    error "handoff: $::env(HANDOFF_DB) holds [$block getName], not $level"
}

# Find the spacer cells
# Supply pads stay, as the RTL holds them.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER PAD_SPACER}} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]
puts "handoff: $level, [llength [$block getInsts]] instances, left out of the netlists: [join $physical {, }]"

# Write the netlists
write_verilog -remove_cells $physical $::env(HANDOFF_OUT).v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_OUT).pg.v
puts "handoff: written $::env(HANDOFF_OUT).v and $::env(HANDOFF_OUT).pg.v"
