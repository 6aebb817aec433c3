# Core synthesis

set design $::env(DESIGN)
set out_dir $::env(CORE_DIR)/synth
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Read the views
# The slow standard cells come first and set the units; the SRAMs come last.
# The technology LEF gives the wire values in place of a wire load model.
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
set_dont_use $::env(DONT_USE_CELLS)

# Keep every register
# Registers that are constant or equal from reset on stay, so that the
# sign-off's RTL check pairs them, and each stores its source's polarity for
# the equivalence check. Clock gates come only from gl_ckgate instances,
# since an inferred gate has no test enable and would stop the scan shift.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_flatten_separator /

# Keep the units apart
# Each unit's cells then carry its instance name, for the counts by unit and
# the floorplan's queries.
set_keep_hierarchy {gl_lrx gl_merge gl_banks gl_hist gl_sort gl_slicebuf gl_coinc gl_framer gl_ring gl_clkrst}

# Read the RTL
read_rtl -top $design -parameter NBINS=$::env(NBINS) $::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build
synthesize -stages $out_dir/stages
report_results
report_estimate > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cells.rpt
write_netlist -flat -paths $out_dir/$design.v

# Count cells by unit
# Logic cells leave out buffers; the unit is the first level of the name.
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
