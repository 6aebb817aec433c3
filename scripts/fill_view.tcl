# Core timing view with or without fill

# Check the settings
foreach name {FILL_DATABASE FILL_KEEP VIEW_CORNER VIEW_LIBS FILL_VIEW RCX_RULES EXTRACT_OPTIONS SDC_FILE DESIGN THREADS} {
    if {![info exists ::env($name)]} {
        error "fill_view: setting $name is missing"
    }
}

# Read the database
set_thread_count $::env(THREADS)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(FILL_DATABASE)
set block [ord::get_db_block]
set fills [llength [$block getFills]]
if {$fills == 0} {
    error "fill_view: $::env(FILL_DATABASE) holds no fill"
}

# Delete the fill unless kept
if {!$::env(FILL_KEEP)} {
    foreach fill [$block getFills] {
        odb::dbFill_destroy $fill
    }
}

# Write the view
set ::env(CORE_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_OPTIONS)
puts "fill_view: $::env(VIEW_CORNER) from $::env(FILL_DATABASE), [llength [$block getFills]] of its $fills fill shapes kept"
write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN) $::env(FILL_VIEW)
puts "fill_view: written $::env(FILL_VIEW)"
