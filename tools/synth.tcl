# Core synthesis

set design $::env(DESIGN)
set out_dir $::env(CORE_DIR)/synth
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Read the views
# The first Liberty sets the units, so the SRAMs come last.
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
set_dont_use $::env(DONT_USE_CELLS)

# Keep every register
# Constant and equal registers stay for sign-off's RTL check, each with its
# source's polarity. An inferred clock gate would stop the scan shift.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_flatten_separator /

# Keep the units apart
set_keep_hierarchy {gl_lrx gl_merge gl_banks gl_hist gl_sort gl_slicebuf gl_coinc gl_framer gl_ring gl_clkrst}

# Read the RTL
read_rtl -top $design -parameter NBINS=$::env(NBINS) $::env(RTL_FILES)

# Read the constraints
if {![info exists ::env(SDC_HELPER_DIR)] || $::env(SDC_HELPER_DIR) eq ""} {
    error "synth: SDC_HELPER_DIR is unset"
}
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# Build
synthesize -stages $out_dir/stages
report_results
report_estimate > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cells.rpt
write_netlist -flat -paths $out_dir/$design.v

# Count cells by unit
set units {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
    if {![dict exists $units $unit]} {
        dict set units $unit {cells 0 buffers 0 area 0.0}
    }
    if {[get_property $cell is_buffer]} {
        dict set units $unit buffers [expr {[dict get $units $unit buffers] + 1}]
    } else {
        dict set units $unit cells [expr {[dict get $units $unit cells] + 1}]
    }
    dict set units $unit area [expr {[dict get $units $unit area] + [get_property $cell area]}]
}
set report [open $out_dir/units.rpt w]
puts $report [format "%-12s %8s %8s %12s" unit logic buffers area_um2]
set totals {0 0 0.0}
foreach unit [lsort [dict keys $units]] {
    set cells [dict get $units $unit cells]
    set buffers [dict get $units $unit buffers]
    set area [dict get $units $unit area]
    puts $report [format "%-12s %8d %8d %12.0f" $unit $cells $buffers $area]
    lset totals 0 [expr {[lindex $totals 0] + $cells}]
    lset totals 1 [expr {[lindex $totals 1] + $buffers}]
    lset totals 2 [expr {[lindex $totals 2] + $area}]
}
puts $report [format "%-12s %8d %8d %12.0f" total {*}$totals]
puts $report "NBINS $::env(NBINS)"
close $report
puts "synth: [lindex $totals 0] logic cells, [lindex $totals 1] buffers at NBINS $::env(NBINS)"
puts "synth: written $out_dir/$design.v"
