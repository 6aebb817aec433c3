# Core hand-off views

set_thread_count $::env(THREADS)
set core_dir $::env(CORE_DIR)
set view_dir $::env(VIEW_DIR)
set view_corner $::env(VIEW_CORNER)
file mkdir $view_dir

# Write the abstract
# Every used layer is blocked whole, so the chip routes no signal over the core.
if {$view_corner eq "abstract"} {
    read_db $core_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN).lef
    puts "views: written $view_dir/$::env(DESIGN).lef"
    exit
}

# Read one corner's views
# Give each corner its own session, because with several loaded the view hides
# hold at the chip.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $core_dir/final.odb

# Read the constraints
if {![info exists ::env(CORE_VIEW)] || !$::env(CORE_VIEW)} {
    error "views: CORE_VIEW must be 1"
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Extract the routed wires
if {![info exists ::env(EXTRACT_OPTIONS)]} {
    error "views: EXTRACT_OPTIONS is unset"
}
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_OPTIONS)
puts "views: $view_corner, wires extracted from $core_dir/final.odb"

# Write the timing view
set lib_file $view_dir/$::env(DESIGN)_$view_corner.lib
write_timing_model -library_name $::env(DESIGN)_$view_corner -cell_name $::env(DESIGN) $lib_file
puts "views: written $lib_file"
