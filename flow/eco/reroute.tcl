# Release 1.1's routed core routed again with no edit
# The ECO stage's route, run on release 1.1's database as it stands: the nets
# that this changes are the router's own reroutes on reload, which an ECO
# cannot avoid. Writes ECO_DIR/reroute.def.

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
