# Release 1.1 routed again without an edit

set ::clock_tree_built 1
set stage_input final
source flow/core/open_scenes.tcl
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $eco_dir/reroute_drc.rpt -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
write_def $eco_dir/reroute.def
puts "reroute: written $eco_dir/reroute.def"
