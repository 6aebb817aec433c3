# Placed timing of one mode

set stage_input place
source flow/core/open.tcl
set mode $::env(SIGNOFF_MODE)
set summary $core_dir/reports/place_timing_$mode.txt

# Estimate wires from global routes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
global_route -allow_congestion
estimate_parasitics -global_routing

# Write the summary
# Hold is shown, not judged, because clocks are ideal until the tree.
set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
set total [expr {1e9 * [sta::total_negative_slack_cmd max]}]
set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
set out [open $summary w]
puts $out [format "mode %s, slow corner, 5%% derate, ideal clocks, global-route wires" $mode]
puts $out [format "setup: worst %.3f ns, total %.3f ns" $setup $total]
puts $out [format "hold: worst %.3f ns" $hold]
close $out
report_checks -path_delay max -group_path_count 3 -format end -digits 3 >> $summary
report_checks -path_delay max -format full_clock_expanded -digits 3 > $core_dir/reports/place_setup_$mode.rpt
puts [format "timing: %s setup %.3f ns, total %.3f ns, hold %.3f ns" $mode $setup $total $hold]
