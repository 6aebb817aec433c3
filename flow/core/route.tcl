# Core routing

foreach setting {ROUTE_HOOKS EXTRACT_OPTIONS} {
    if {![info exists ::env($setting)]} {
        error "route: $setting is unset"
    }
}
set ::clock_tree_built 1
set stage_input cts
source flow/core/open_scenes.tcl
set reports $core_dir/reports
file mkdir $reports

# Route globally
source $::env(ROUTE_HOOKS)
route_global -verbose -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_scenes "route: global"

# Repair at the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
set overflow [route_global -end_incremental -congestion_report_file $reports/route_congestion.rpt]
estimate_parasitics -global_routing
report_scenes "route: repaired"

# Repair antennas
set diode ""
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "CORE_ANTENNACELL"} {
            set diode [$master getName]
        }
    }
}
if {$diode eq ""} {
    error "route: the libraries have no antenna cell"
}
repair_antennas $diode -ratio_margin $::env(ANTENNA_MARGIN)
check_placement
set antennas [check_antennas -report_file $reports/route_antenna_global.rpt]
puts "route: $antennas antenna violations left on the global routes"

# Judge the global routes
# Edges over the adjusted capacity still have free tracks, so they are only
# reported; the router's own overflow stops the stage.
set edges 0
set congestion [open $reports/route_congestion.rpt]
foreach line [split [read $congestion] \n] {
    if {[string match "violation type:*" $line]} {
        incr edges
    }
}
close $congestion
set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
puts [format "route: overflow %d gcell edges, %d gcell edges over the adjusted capacity, setup %.3f ns" \
    $overflow $edges $setup]
if {$overflow > 0} {
    error "route: $overflow gcell edges overflow after global routing"
}
if {$setup < -$::env(ROUTE_SETUP_GATE)} {
    error [format "route: setup %.3f ns is too far from met to route" $setup]
}

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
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

# Save the stage
# Write before extraction, which drops the router's patches.
write_db $core_dir/route.odb
write_def $core_dir/route.def
puts "route: written $core_dir/route.odb"

# Time the extracted routes
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_OPTIONS)
report_scenes "route: extracted"

# Check the SRAM clocks on the extracted routes
source flow/core/sram_clock.tcl
set outside [report_sram_advances "route: extracted"]
if {$outside > 0} {
    file delete $core_dir/route.odb $core_dir/route.def
    error "route: $outside SRAM clocks outside the window of $::env(SRAM_CLOCK_ADVANCE) +/- $::env(SRAM_CLOCK_TOLERANCE) ns on the extracted routes; route.odb taken back"
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
report_design_area
