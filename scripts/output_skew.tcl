# Output link skew at the pads

# Check the settings
if {![info exists ::env(SKEW_OUT)]} {
    error "output_skew: setting SKEW_OUT is missing"
}
if {$::env(FLAT_CLOCKS) ne "propagated" || $::env(SIGNOFF_MODE) ne "func"} {
    error "output_skew: needs propagated clocks in func mode"
}
source scripts/flat_open.tcl

# Read one pad check
# Setup takes late data against early clock, hold the reverse, each with the 5%
# derate.
proc pad_check {port delay} {
    set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} {
        error "output_skew: no $delay path to [get_full_name $port]"
    }
    set end [lindex $ends 0]
    if {![$end is_output_delay] || [get_name [$end target_clk]] ne "out_clk"} {
        error "output_skew: the $delay check at [get_full_name $port] is not an output delay on out_clk"
    }
    set data [expr {1e9 * [$end data_arrival_time]}]
    set clock [expr {1e9 * ([$end target_clk_arrival] - [$end target_clk_time])}]
    # Setup launches one period before the capture, hold on the same edge.
    if {[get_name [$end startpoint_clock]] ne "host_clk"} {
        error "output_skew: the $delay path to [get_full_name $port] is not launched by host_clk"
    }
    set period [get_property [get_clocks host_clk] period]
    set launch [expr {1e9 * [$end target_clk_time] - ($delay eq "max" ? $period : 0.0)}]
    foreach value [list $data $clock $launch] {
        if {![string is double -strict $value]} {
            error "output_skew: unreadable $delay value at [get_full_name $port]"
        }
    }
    return [list [expr {$data - $launch}] $clock]
}

# Measure every data pin
set corner $::env(FLAT_CORNER)
set ports [get_ports {out_d[*] out_frame}]
if {[llength $ports] != 13} {
    error "output_skew: found [llength $ports] output link pins, expected 13"
}
set out [open $::env(SKEW_OUT) w]
puts $out [format "%-20s %-10s %10s %10s %10s %10s %10s %10s" corner pin data_max clock_early skew_max \
    data_min clock_late skew_min]
set skews_max {}
set skews_min {}
foreach port $ports {
    lassign [pad_check $port max] data_max clock_early
    lassign [pad_check $port min] data_min clock_late
    set skew_max [expr {$data_max - $clock_early}]
    set skew_min [expr {$data_min - $clock_late}]
    lappend skews_max $skew_max
    lappend skews_min $skew_min
    puts $out [format "%-20s %-10s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f" $corner [get_full_name $port] \
        $data_max $clock_early $skew_max $data_min $clock_late $skew_min]
}

# Summarise the corner
set high [tcl::mathfunc::max {*}$skews_max]
set low [tcl::mathfunc::min {*}$skews_min]
set spread_max [expr {$high - [tcl::mathfunc::min {*}$skews_max]}]
set spread_min [expr {[tcl::mathfunc::max {*}$skews_min] - $low}]
set summary [format "output_skew: %s skew %.3f to %.3f ns, pin spread %.3f ns late and %.3f ns early" \
    $corner $low $high $spread_max $spread_min]
puts $out $summary
close $out
puts $summary

# Show one pin in full
report_checks -to [lindex $ports 0] -path_delay min_max -format full_clock_expanded -digits 3
