# Chip timing constraints

# Select the mode
# Sign-off sets SIGNOFF_MODE to func, shift or capture; the flow takes func.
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

# Functional clocks
if {!$test} {
    create_clock -name core_clk -period 8.51 [get_ports core_clk]
    create_clock -name lk0_clk -period 10.0 [get_ports lk0_clk]
    create_clock -name lk1_clk -period 10.0 [get_ports lk1_clk]
    create_clock -name host_clk -period 10.0 [get_ports host_clk]
    create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
}

# Test clock
# The tester drives every clock pin with its 25 MHz clock. Inside the core
# the kit muxes then put every domain on core_clk, which the core's own test
# modes time; here each clock pin keeps the arcs of the core's view, all on
# one clock.
if {$test} {
    create_clock -name core_clk -period 40.0 [get_ports {core_clk lk0_clk lk1_clk host_clk ring_clk}]
}

# Forwarded clock
create_generated_clock -name out_clk -source [get_ports host_clk] -divide_by 1 [get_ports out_clk]

# Uncertainty
if {$test} {
    set_clock_uncertainty -setup 1.2 [all_clocks]
} else {
    set_clock_uncertainty -setup 0.256 [get_clocks core_clk]
    set_clock_uncertainty -setup 0.30 [get_clocks {lk0_clk lk1_clk host_clk out_clk}]
    set_clock_uncertainty -setup 3.0 [get_clocks ring_clk]
}
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# test_mode selects the core's clock muxes and reset bypass; scan_en selects
# the scan path. Each mode holds them at its own values.
set_case_analysis [expr {$test ? 1 : 0}] [get_ports test_mode]
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 8.0 [all_outputs]

# Link inputs
set link0_inputs [get_ports {lk0_d[*] lk0_frame}]
set link1_inputs [get_ports {lk1_d[*] lk1_frame}]
if {!$test} {
    set_input_delay -clock lk0_clk -max 4.5 $link0_inputs
    set_input_delay -clock lk0_clk -min 1.0 $link0_inputs
    set_input_delay -clock lk1_clk -max 4.5 $link1_inputs
    set_input_delay -clock lk1_clk -min 1.0 $link1_inputs
}

# Output link
set link_outputs [get_ports {out_d[*] out_frame}]
if {!$test} {
    set_output_delay -clock out_clk -max 4.0 $link_outputs
    set_output_delay -clock out_clk -min 0.0 $link_outputs
}

# Control ring
set ring_inputs [get_ports {ring_in ring_load}]
if {!$test} {
    set_input_delay -clock ring_clk -max 45.0 $ring_inputs
    set_input_delay -clock ring_clk -min 0.0 $ring_inputs
    set_output_delay -clock ring_clk -max 45.0 [get_ports ring_out]
    set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out]
}

# Tester timing
# The tester drives and strobes every data pin on core_clk, the reset
# included, since the core bypasses its reset synchronisers in test mode.
# It may change each input anywhere from the rise of core_clk at the pin to
# 10 ns after it, a quarter of the period, and strobes each output 10 ns
# before the next rise.
if {$test} {
    set test_inputs [get_ports {lk0_d[*] lk0_frame lk1_d[*] lk1_frame ring_in ring_load rst_n}]
    set test_outputs [get_ports {out_d[*] out_frame ring_out}]
    set_input_delay -clock core_clk -max 10.0 $test_inputs
    set_input_delay -clock core_clk -min 0.0 $test_inputs
    set_output_delay -clock core_clk -max 10.0 $test_outputs
    set_output_delay -clock core_clk -min 0.0 $test_outputs
}

# Reset assertion
# rst_n clears every domain of the core at once and each domain releases it
# through its own synchroniser. The assertion is bounded at 8.51 ns, the
# shortest period, from the chip pin to each synchroniser's clear, with no
# removal check. The core's view carries its 7.51 ns share as the check on
# its rst_n pin, so the bound to that pin covers the whole path (constraints
# document, Crossings).
if {!$test} {
    set_max_delay -ignore_clock_latency 8.51 -to [get_pins u_core/rst_n]
    set_false_path -hold -to [get_pins u_core/rst_n]
}

# Scan chain entries
# The core's view carries a check on each link data pin against the clock of
# the register where that pin's scan chain begins: core_clk, ring_clk or the
# other link's clock, never the pin's own link clock (the scan stitch stops
# on one). A chain carries data only in shift, where the 40 ns test clock and
# the tester's budget time it. Outside shift scan_en deselects every first
# scan input, so the entry carries nothing; it is bounded by the test period,
# 40 ns, from the link clock's edge at the chip pin, input delay included,
# and has no hold check. The core states the same bound from its port with
# the chip's input delay and pad in its input budget. Each link's own clock
# keeps its input delay as the only constraint on the link's data.
if {!$test} {
    set link0_scan [get_ports {lk0_d[*]}]
    set link1_scan [get_ports {lk1_d[0] lk1_d[1]}]
    set_max_delay -ignore_clock_latency 40.0 -from $link0_scan -to [get_clocks {core_clk lk1_clk ring_clk}]
    set_false_path -hold -from $link0_scan -to [get_clocks {core_clk lk1_clk ring_clk}]
    set_max_delay -ignore_clock_latency 40.0 -from $link1_scan -to [get_clocks {core_clk lk0_clk ring_clk}]
    set_false_path -hold -from $link1_scan -to [get_clocks {core_clk lk0_clk ring_clk}]
}
