# Net capacitance with and without fill

# Check the settings
foreach name {FILL_LAYOUT FILL_LIBS RCX_RULES EXTRACT_OPTIONS THREADS} {
    if {![info exists ::env($name)]} {
        error "fill_rc: setting $name is missing"
    }
}
set layout $::env(FILL_LAYOUT)
if {![file readable $layout]} {
    error "fill_rc: $layout is missing"
}

# Read the layout
# A DEF needs its LEFs in FILL_LEFS.
set_thread_count $::env(THREADS)
foreach lib $::env(FILL_LIBS) {
    read_liberty $lib
}
if {[string match *.def $layout]} {
    if {![info exists ::env(FILL_LEFS)]} {
        error "fill_rc: a DEF needs FILL_LEFS"
    }
    foreach lef $::env(FILL_LEFS) {
        read_lef $lef
    }
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]
set scene [lindex [get_scenes] 0]
set fills [llength [$block getFills]]
if {$fills == 0} {
    error "fill_rc: $layout holds no fill"
}

# Total the wire capacitance
# Couplings are grounded on both nets, so each counts twice.
proc total {} {
    set sum 0.0
    set nets 0
    foreach net [get_nets -hierarchical *] {
        set sum [expr {$sum + [$net wire_capacitance $::scene max]}]
        incr nets
    }
    return [list $nets [expr {1e12 * $sum}]]
}

# Extract with and without the fill
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_OPTIONS)
lassign [total] nets with_fill
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_OPTIONS)
lassign [total] nets without_fill
puts [format "fill_rc: %s: %d fill shapes, %d nets; %.4f pF with fill, %.4f pF without (%+.2f%%)" \
          $layout $fills $nets $with_fill $without_fill [expr {100.0 * ($with_fill - $without_fill) / $without_fill}]]
