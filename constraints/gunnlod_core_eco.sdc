# Core timing constraints added by the release 1.2 ECO
# Read after constraints/gunnlod_core.sdc in each mode. Without the ECO's
# nets (release 1.1's netlist) it constrains nothing.

# Select the mode, as the core's constraints do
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

# Pile-up shadow bit into core_clk
# The ECO's shadow bit, the spare register that drives eco_shadow_pileup, is
# written on an accepted load with the other shadow bits and read on the same
# load event, two core edges or more later, and holds until the next
# acknowledged load. The shadow's bound applies: one core period, no hold
# check. Test modes run every domain on core_clk and have no crossing.
if {$mode eq "func"} {
    set core_period 8.51
    set shadow_nets [get_nets -quiet eco_shadow_pileup]
    if {[llength $shadow_nets] > 0} {
        set shadow_pileup [get_cells -of_objects [get_pins -of_objects $shadow_nets -filter "direction == output"]]
        set_max_delay -ignore_clock_latency $core_period -from $shadow_pileup -to [get_clocks core_clk]
        set_false_path -hold -from $shadow_pileup -to [get_clocks core_clk]
    }
}
