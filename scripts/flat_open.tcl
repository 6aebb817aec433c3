# Flat chip opening for timing checks

# Check the settings
foreach name {FLAT_CHIP FLAT_CORE FLAT_CORNER FLAT_LIBS FLAT_CLOCKS SIGNOFF_MODE CHIP_SDC_FILE SDC_FILE} {
    if {![info exists ::env($name)]} {
        error "flat: setting $name is missing"
    }
}
set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set clocks $::env(FLAT_CLOCKS)
if {$clocks ni {propagated ideal}} {
    error "flat: FLAT_CLOCKS is '$clocks', not propagated or ideal"
}
set chip_netlist $::env(FLAT_CHIP)/layout/final.v
set core_netlist $::env(FLAT_CORE)/layout/final.v
set chip_spef $::env(FLAT_CHIP)/parasitics/$corner.spef
set core_spef $::env(FLAT_CORE)/parasitics/$corner.spef
foreach path [list {*}$::env(FLAT_LIBS) $chip_netlist $core_netlist $chip_spef $core_spef \
                  $::env(CHIP_SDC_FILE) $::env(SDC_FILE)] {
    if {![file readable $path]} {
        error "flat: $path is missing"
    }
}
puts "flat: mode $mode, corner $corner, $clocks clocks"
puts "flat: chip from $::env(FLAT_CHIP), core from $::env(FLAT_CORE)"

# Read the views and netlists
# Link the core from its netlist, not its timing view, so that paths run through
# its cells.
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $core_netlist
read_verilog $chip_netlist
link_design -hier gunnlod
set core_instance [get_cells u_core]
if {[get_property $core_instance ref_name] ne "gunnlod_core" || [get_property $core_instance is_hierarchical] != 1} {
    error "flat: u_core is not linked to the core's netlist"
}

# Read each level's parasitics
# A file whose names miss its level leaves thousands of drivers bare, which
# stops the check.
read_spef $chip_spef
read_spef -path u_core $core_spef
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found*" $name] || [string match */L_HI $name] || [string match */L_LO $name]
        || [llength [get_ports -quiet $name]] || [string match */pad $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] && [llength [get_nets -quiet -of_objects $pin]] == 0} {
        continue
    }
    lappend bare $name
}
set total_nets [llength [get_nets -hierarchical *]]
puts "flat: [llength $bare] of $total_nets drivers carry no parasitics beside ties, ports and pads"
if {[llength $bare] > 0.01 * $total_nets} {
    error "flat: [llength $bare] drivers carry no parasitics, first [lrange $bare 0 4]"
}

# Read the chip's constraints
set ::SIGNOFF_MODE $mode
read_sdc $::env(CHIP_SDC_FILE)

# Promote the core's exceptions
# Skip the core's clock, budget, driver and load commands, because the chip sets
# them at the pads.
set skipped {create_clock create_generated_clock set_clock_uncertainty set_timing_derate
             set_case_analysis set_driving_cell set_load set_input_delay set_output_delay
             set_input_transition}
foreach command $skipped {
    rename $command flat_kept_$command
    proc $command {args} {}
}
current_instance u_core
# Read the extra constraints
set core_constraints [list $::env(SDC_FILE)]
if {[info exists ::env(CORE_EXTRA_SDC)]} {
    lappend core_constraints {*}$::env(CORE_EXTRA_SDC)
}
set sourced 0
foreach constraints $core_constraints {
    if {![file exists $constraints]} {
        set sourced 1
        set message "no file $constraints"
        break
    }
    set sourced [catch {source $constraints} message]
    if {$sourced} {
        break
    }
}
current_instance
foreach command $skipped {
    rename $command {}
    rename flat_kept_$command $command
}
if {$sourced} {
    error "flat: the core's constraints stopped inside u_core: $message"
}

# Set the clocks
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}
set clock_names {}
foreach clock [all_clocks] {
    lappend clock_names [get_name $clock]
}
puts "flat: [llength [get_cells -hierarchical *]] instances, clocks $clock_names"
