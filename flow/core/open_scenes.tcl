# Stage opening in every mode at two corners

set_thread_count $::env(THREADS)
set core_dir $::env(CORE_DIR)

# Read slow and fast views
# Repair at both corners, because SRAM hold binds at slow and flop hold at fast.
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    read_liberty $lib
}
read_db $core_dir/$stage_input.odb

# Read each mode's constraints
proc read_constraints {} {
    foreach mode $::env(SCENE_MODES) {
        set ::SIGNOFF_MODE $mode
        read_sdc -mode $mode $::env(SDC_FILE)
        set_mode $mode
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_propagated_clock [all_clocks]
        }
    }
    set_mode [lindex $::env(SCENE_MODES) 0]
}
read_constraints
foreach mode $::env(SCENE_MODES) {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}

# Set wires and cells
source $::env(RC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
puts "open: $::env(DESIGN) from $stage_input, [llength [$block getInsts]] instances, modes $::env(SCENE_MODES) at slow and fast"

# Set the routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)

# Report every scene
proc report_scenes {stage} {
    foreach scene [get_scenes] {
        set setup [expr {1e9 * [sta::worst_slack_scene $scene max]}]
        set hold [expr {1e9 * [sta::worst_slack_scene $scene min]}]
        puts [format "%s: %-12s setup %7.3f ns, hold %7.3f ns" $stage [get_name $scene] $setup $hold]
    }
    puts [format "%s: setup total %.3f ns, hold total %.3f ns" $stage \
        [expr {1e9 * [sta::total_negative_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd min]}]]
}
