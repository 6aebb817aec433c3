# Chip timing constraints

# Select the mode
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift capture}} {
    error "gunnlod.sdc: unknown mode '$mode'"
}
set test [expr {$mode in {shift capture}}]
puts "constraints: gunnlod, mode $mode"

# Create the functional clocks
if {!$test} {
    create_clock -name core_clk -period 8.51 [get_ports core_clk]
    create_clock -name lk0_clk -period 10.0 [get_ports lk0_clk]
    create_clock -name lk1_clk -period 10.0 [get_ports lk1_clk]
    create_clock -name host_clk -period 10.0 [get_ports host_clk]
    create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
}

# Create the test clock
# Every clock pin carries the tester's 25 MHz clock, which the core's muxes put
# on every domain.
if {$test} {
    create_clock -name core_clk -period 40.0 [get_ports {core_clk lk0_clk lk1_clk host_clk ring_clk}]
}

# Forward the output clock
create_generated_clock -name out_clk -source [get_ports host_clk] -divide_by 1 [get_ports out_clk]

# Set the uncertainty
if {$test} {
    set_clock_uncertainty -setup 1.2 [all_clocks]
} else {
    set_clock_uncertainty -setup 0.256 [get_clocks core_clk]
    set_clock_uncertainty -setup 0.30 [get_clocks {lk0_clk lk1_clk host_clk out_clk}]
    set_clock_uncertainty -setup 3.0 [get_clocks ring_clk]
}
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold the test controls
set_case_analysis [expr {$test ? 1 : 0}] [get_ports test_mode]
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# Set board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 8.0 [all_outputs]

# Constrain the link inputs
set link0_inputs [get_ports {lk0_d[*] lk0_frame}]
set link1_inputs [get_ports {lk1_d[*] lk1_frame}]
if {!$test} {
    set_input_delay -clock lk0_clk -max 4.5 $link0_inputs
    set_input_delay -clock lk0_clk -min 1.0 $link0_inputs
    set_input_delay -clock lk1_clk -max 4.5 $link1_inputs
    set_input_delay -clock lk1_clk -min 1.0 $link1_inputs
}

# Constrain the output link
set link_outputs [get_ports {out_d[*] out_frame}]
if {!$test} {
    set_output_delay -clock out_clk -max 4.0 $link_outputs
    set_output_delay -clock out_clk -min 0.0 $link_outputs
}

# Constrain the control ring
set ring_inputs [get_ports {ring_in ring_load}]
if {!$test} {
    set_input_delay -clock ring_clk -max 45.0 $ring_inputs
    set_input_delay -clock ring_clk -min 0.0 $ring_inputs
    set_output_delay -clock ring_clk -max 45.0 [get_ports ring_out]
    set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out]
}

# Apply the tester timing
# Inputs may change up to 10 ns after core_clk rises at the pin. Outputs are
# strobed 10 ns before the next rise.
if {$test} {
    set test_inputs [get_ports {lk0_d[*] lk0_frame lk1_d[*] lk1_frame ring_in ring_load rst_n}]
    set test_outputs [get_ports {out_d[*] out_frame ring_out}]
    set_input_delay -clock core_clk -max 10.0 $test_inputs
    set_input_delay -clock core_clk -min 0.0 $test_inputs
    set_output_delay -clock core_clk -max 10.0 $test_outputs
    set_output_delay -clock core_clk -min 0.0 $test_outputs
}

# Bound the reset assertion
# The 8.51 ns bound runs from the pin to each synchroniser's clear, because the
# core's view already carries its 7.51 ns share at rst_n.
if {!$test} {
    set_max_delay -ignore_clock_latency 8.51 -to [get_pins u_core/rst_n]
    set_false_path -hold -to [get_pins u_core/rst_n]
}

# Bound the scan chain entries
# Each entry takes the 40 ns test period without hold, because scan_en deselects
# it outside shift.
if {!$test} {
    set link0_scan [get_ports {lk0_d[*]}]
    set link1_scan [get_ports {lk1_d[0] lk1_d[1]}]
    set_max_delay -ignore_clock_latency 40.0 -from $link0_scan -to [get_clocks {core_clk lk1_clk ring_clk}]
    set_false_path -hold -from $link0_scan -to [get_clocks {core_clk lk1_clk ring_clk}]
    set_max_delay -ignore_clock_latency 40.0 -from $link1_scan -to [get_clocks {core_clk lk0_clk ring_clk}]
    set_false_path -hold -from $link1_scan -to [get_clocks {core_clk lk0_clk ring_clk}]
}
