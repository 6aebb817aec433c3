# ECO timing constraints of the core

# Select the mode
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift capture}} {
    error "gunnlod_core_eco.sdc: unknown mode '$mode'"
}
puts "constraints: gunnlod_core_eco, mode $mode"

# Bound the pile-up shadow bit
# The ECO's shadow bit takes the shadow's bound of one core period without hold.
if {$mode eq "func"} {
    set core_period 8.51
    set shadow_nets [get_nets -quiet eco_shadow_pileup]
    if {[llength $shadow_nets] > 0} {
        set shadow_pileup [get_cells -of_objects [get_pins -of_objects $shadow_nets -filter "direction == output"]]
        set_max_delay -ignore_clock_latency $core_period -from $shadow_pileup -to [get_clocks core_clk]
        set_false_path -hold -from $shadow_pileup -to [get_clocks core_clk]
    }
}
