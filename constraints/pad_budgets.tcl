# Core port budgets from the pad delays

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set work build/constraints/pad_budgets
file mkdir $work

# List the corners and views
set corners {
    slow sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C
    fast sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C
    typ  sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C
}
set names {}
foreach {corner cells pads} $corners {
    lappend names $corner
}
define_corners {*}$names
foreach {corner cells pads} $corners {
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$cells.lib
    read_liberty -corner $corner $kit/sg13g2_io/lib/$pads.lib
}

# Write the test netlist
set netlist [open $work/pads.v w]
puts $netlist {module pads (input in_pad, output in_core, input out_core, output out_pad);
  sg13g2_IOPadIn u_in (.pad(in_pad), .p2c(in_core));
  sg13g2_IOPadOut30mA u_out (.c2p(out_core), .pad(out_pad));
endmodule}
close $netlist
read_verilog $work/pads.v
link_design pads

# Apply board and core loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports in_pad]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports out_core]
set_load 0.040 [get_ports in_core]
set_load 8.0 [get_ports out_pad]

# Read one pad delay
proc pad_delay {corner from to edge side} {
    set command [list report_checks -unconstrained -corner $corner -path_delay $side \
        -from [get_ports $from] -${edge}_to [get_ports $to] -digits 4]
    with_output_to_variable text $command
    foreach line [split $text \n] {
        if {[regexp {^\s*([0-9.]+)\s+[0-9.]+\s+[v^]\s+u_\w+/(p2c|pad) \(} $line -> delay]} {
            return $delay
        }
    }
    error "no pad delay for $from to $to, $edge, $side, $corner"
}

# Measure each pad
set late 1.05
set early 0.95
set skews {}
foreach corner $names {
    set in_rise [pad_delay $corner in_pad in_core rise max]
    set in_fall [pad_delay $corner in_pad in_core fall max]
    set in_rise_min [pad_delay $corner in_pad in_core rise min]
    set in_fall_min [pad_delay $corner in_pad in_core fall min]
    set out_rise [pad_delay $corner out_core out_pad rise max]
    set out_fall [pad_delay $corner out_core out_pad fall max]
    set out_rise_min [pad_delay $corner out_core out_pad rise min]
    set out_fall_min [pad_delay $corner out_core out_pad fall min]
    puts [format "pads: %-4s input rise %.3f fall %.3f ns, output rise %.3f fall %.3f ns" \
        $corner $in_rise $in_fall $out_rise $out_fall]

    # Derive the skews to absorb
    set in_data_max [expr {$late * max($in_rise, $in_fall)}]
    set in_data_min [expr {$early * min($in_rise_min, $in_fall_min)}]
    set out_data_max [expr {$late * max($out_rise, $out_fall)}]
    set out_data_min [expr {$early * min($out_rise_min, $out_fall_min)}]
    dict set skews $corner input_setup [expr {$in_data_max - $early * $in_rise_min}]
    dict set skews $corner input_hold [expr {$in_data_min - $late * $in_rise}]
    dict set skews $corner forwarded_setup [expr {$out_data_max - $early * $out_rise_min}]
    dict set skews $corner forwarded_hold [expr {$out_data_min - $late * $out_rise}]
    dict set skews $corner output_setup [expr {$out_data_max - $early * $in_rise_min}]
    dict set skews $corner output_hold [expr {$out_data_min - $late * $in_rise}]
}

# Take the worst corner
proc worst {skews name side} {
    set values [lmap corner [dict keys $skews] { dict get $skews $corner $name }]
    return [tcl::mathfunc::$side {*}$values]
}
proc round_up {value} { expr {ceil($value * 100.0 - 1e-6) / 100.0} }
proc round_down {value} { expr {floor($value * 100.0 + 1e-6) / 100.0} }

# Print the core budgets
set rows {
    "link inputs to lkN_clk"    input     1.0 4.5
    "ring inputs to ring_clk"   input     0.0 45.0
    "test inputs to core_clk"   input     0.0 10.0
    "out_d, out_frame to out_clk" forwarded 0.0 4.0
    "ring_out to ring_clk"      output    0.0 45.0
    "test outputs to core_clk"  output    0.0 10.0
}
foreach {label kind low high} $rows {
    set setup [worst $skews ${kind}_setup max]
    set hold [worst $skews ${kind}_hold min]
    set core_high [round_up [expr {$high + $setup}]]
    set core_low [round_down [expr {$low + $hold}]]
    puts [format "budget: %-28s chip \[%5.2f, %5.2f\]  skew setup %+.3f hold %+.3f  core \[%6.2f, %6.2f\] ns" \
        $label $low $high $setup $hold $core_low $core_high]
}
