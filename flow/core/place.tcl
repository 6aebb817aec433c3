# Core placement

set stage_input scan
source flow/core/open.tcl
set reports $core_dir/reports

# Set the routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# Guide the units
source flow/core/guides.tcl
set reset_splits [split_reset_trunk]

# Place globally
global_placement -timing_driven -density $::env(PLACE_DENSITY)
puts "place: global placement done"

# Release guides, place again
release_guides
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
puts "place: incremental placement done"

# Align output and reset stages
align_output_stage
place_reset_split $reset_splits

# Stitch the scan chains
source flow/core/scan_stitch.tcl
source flow/core/spares.tcl

# Read the constraints again
# The scan exceptions must find the new lockup latches.
read_sdc $::env(SDC_FILE)

# Buffer ports, repair design
# Buffer the test controls too, because scan_en reaches every flop under case
# analysis.
if {![info exists ::env(REPAIR_DESIGN_OPTIONS)]} {
    error "place: REPAIR_DESIGN_OPTIONS is unset"
}
buffer_ports
estimate_parasitics -placement
repair_design {*}$::env(REPAIR_DESIGN_OPTIONS)
keep_output_drivers
puts "place: design repaired"

# Legalise the cells
detailed_placement
check_placement
puts "place: legal"

# Estimate the routes
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
puts "place: global route estimate done"

# Time the placement
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/place_hold.rpt
puts [format "place: worst setup slack %.3f ns, total %.3f ns" \
    [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
report_design_area

# Save the stage
write_db $core_dir/place.odb
write_def $core_dir/place.def
puts "place: written $core_dir/place.odb"
