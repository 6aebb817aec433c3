# Chip routing

set stage_input place
source flow/chip/open.tcl
set reports $chip_dir/reports
file mkdir $reports
file delete $reports/route_congestion.rpt

# Route globally
set bottom $::env(CHIP_MIN_ROUTING_LAYER)
set top $::env(CHIP_MAX_ROUTING_LAYER)
set_routing_layers -signal $bottom-$top
global_route -verbose -congestion_report_file $reports/route_congestion.rpt
# Report congestion on overflow only
set overflow 0
if {[file exists $reports/route_congestion.rpt]} {
    set congestion [open $reports/route_congestion.rpt]
    foreach line [split [read $congestion] \n] {
        if {[string match "violation type:*" $line]} {
            incr overflow
        }
    }
    close $congestion
}
puts "route: global route done, $overflow gcell edges over capacity"
if {$overflow > 0} {
    error "route: global route overflows on $overflow gcell edges"
}

# Repair antennas
repair_antennas $::env(CHIP_DIODE_CELL) -ratio_margin $::env(CHIP_ANTENNA_MARGIN)
check_placement
set antennas [check_antennas -report_file $reports/route_antenna_global.rpt]
puts "route: $antennas antenna violations left on the global routes"

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 \
    -bottom_routing_layer $bottom -top_routing_layer $top
set violations 0
set drc [open $reports/route_drc.rpt]
foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $drc
puts "route: detailed route done, $violations violations"
set antennas [check_antennas -report_file $reports/route_antenna.rpt]
puts "route: $antennas antenna violations"

# Check the signal nets
# Nets from a pad to its bond pad and port join by abutment.
set unrouted {}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set to_core 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] eq "u_core"} {
            set to_core 1
        }
    }
    if {!$to_core} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    } else {
        incr routed
    }
}
puts "route: $routed nets between the pads and the core routed"
if {[llength $unrouted] > 0} {
    error "route: [llength $unrouted] nets have no wires: [lrange $unrouted 0 9]"
}
if {$violations > 0 || $antennas > 0} {
    error "route: $violations routing and $antennas antenna violations left"
}

# Save the stage
write_db $chip_dir/route.odb
write_def $chip_dir/route.def
puts "route: written $chip_dir/route.odb"
