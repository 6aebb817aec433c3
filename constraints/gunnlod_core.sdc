# Core timing constraints

# Select the mode
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift capture}} {
    error "gunnlod_core.sdc: unknown mode '$mode'"
}
set test [expr {$mode in {shift capture}}]
set view [expr {[info exists ::env(CORE_VIEW)] && $::env(CORE_VIEW)}]
puts "constraints: gunnlod_core, mode $mode"

# Set the periods
set core_period 8.51
set link_period 10.0
set host_period 10.0
set ring_period 100.0
set test_period 40.0

# Create the functional clocks
if {!$test} {
    create_clock -name core_clk -period $core_period [get_ports core_clk]
    create_clock -name lk0_clk -period $link_period [get_ports lk0_clk]
    create_clock -name lk1_clk -period $link_period [get_ports lk1_clk]
    create_clock -name host_clk -period $host_period [get_ports host_clk]
    create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
    set_clock_uncertainty -setup 0.256 [get_clocks core_clk]
    set_clock_uncertainty -setup 0.30 [get_clocks {lk0_clk lk1_clk host_clk}]
    set_clock_uncertainty -setup 3.0 [get_clocks ring_clk]
}

# Forward the output clock
# Leave it out of the chip's timing views, so that they keep the arc from
# host_clk to out_clk.
if {!$test && !$view} {
    create_generated_clock -name out_clk -source [get_ports host_clk] -divide_by 1 [get_ports out_clk]
    set_clock_uncertainty -setup 0.30 [get_clocks out_clk]
}

# Create the test clock
if {$test} {
    create_clock -name core_clk -period $test_period [get_ports core_clk]
    create_generated_clock -name out_clk -source [get_ports core_clk] -divide_by 1 [get_ports out_clk]
    set_clock_uncertainty -setup 1.2 [all_clocks]
}
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold the test controls
set_case_analysis [expr {$test ? 1 : 0}] [get_ports test_mode]
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# Set drivers and loads
# The views for the chip are written without a driving cell, because the chip's
# pads drive the core.
if {!$view} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.080 [all_outputs]

# Constrain the link inputs
set link0_inputs [get_ports {lk0_d[*] lk0_frame}]
set link1_inputs [get_ports {lk1_d[*] lk1_frame}]
if {!$test} {
    set_input_delay -clock lk0_clk -max 5.21 $link0_inputs
    set_input_delay -clock lk0_clk -min 0.98 $link0_inputs
    set_input_delay -clock lk1_clk -max 5.21 $link1_inputs
    set_input_delay -clock lk1_clk -min 0.98 $link1_inputs
}

# Constrain the output link
set link_outputs [get_ports {out_d[*] out_frame}]
if {!$test && !$view} {
    set_output_delay -clock out_clk -max 4.41 $link_outputs
    set_output_delay -clock out_clk -min -0.59 $link_outputs
}

# Constrain the control ring
set ring_inputs [get_ports {ring_in ring_load}]
if {!$test} {
    set_input_delay -clock ring_clk -max 45.71 $ring_inputs
    set_input_delay -clock ring_clk -min -0.02 $ring_inputs
    set_output_delay -clock ring_clk -max 48.99 [get_ports ring_out]
    set_output_delay -clock ring_clk -min 1.23 [get_ports ring_out]
}

# Apply the tester timing
if {$test} {
    set test_inputs [get_ports {lk0_d[*] lk0_frame lk1_d[*] lk1_frame ring_in ring_load rst_n}]
    set test_outputs [get_ports {out_d[*] out_frame ring_out}]
    set_input_delay -clock core_clk -max 10.71 $test_inputs
    set_input_delay -clock core_clk -min -0.02 $test_inputs
    set_output_delay -clock core_clk -max 13.99 $test_outputs
    set_output_delay -clock core_clk -min 1.23 $test_outputs
}

# Bound the crossings
# A Gray pointer takes the shorter period less a skew allowance, so that its
# bits land within one period.
if {!$test} {
    set skew_allowance 1.0
    set gray_link [expr {min($link_period, $core_period) - $skew_allowance}]
    set gray_host [expr {min($host_period, $core_period) - $skew_allowance}]

    foreach link {0 1} {
        set receiver u_lrx$link
        set link_clock [get_clocks lk${link}_clk]
        set core_clock [get_clocks core_clk]

        # Bound the link write pointer
        set sync_pins [get_pins $receiver/u_fifo/u_sync_wptr/stage1*/D]
        set_max_delay -ignore_clock_latency $gray_link -from $link_clock -to $sync_pins
        set_false_path -hold -from $link_clock -to $sync_pins

        # Bound the link read pointer
        set sync_pins [get_pins $receiver/u_fifo/u_sync_rptr/stage1*/D]
        set_max_delay -ignore_clock_latency $gray_link -from $core_clock -to $sync_pins
        set_false_path -hold -from $core_clock -to $sync_pins

        # Bound the link FIFO words
        set words [get_cells $receiver/u_fifo/storage*]
        set_max_delay -ignore_clock_latency $core_period -from $words -to $core_clock
        set_false_path -hold -from $words -to $core_clock

        # Bound the error counts
        set sync_pins [get_pins "$receiver/u_sync_frame_err/stage1*/D $receiver/u_sync_overrun/stage1*/D"]
        set_max_delay -ignore_clock_latency $gray_link -from $link_clock -to $sync_pins
        set_false_path -hold -from $link_clock -to $sync_pins
    }

    set host_clock [get_clocks host_clk]
    set core_clock [get_clocks core_clk]
    set ring_clock [get_clocks ring_clk]

    # Bound the record write pointer
    set sync_pins [get_pins u_framer/u_records/u_sync_wptr/stage1*/D]
    set_max_delay -ignore_clock_latency $gray_host -from $core_clock -to $sync_pins
    set_false_path -hold -from $core_clock -to $sync_pins

    # Bound the record read pointer
    set sync_pins [get_pins u_framer/u_records/u_sync_rptr/stage1*/D]
    set_max_delay -ignore_clock_latency $gray_host -from $host_clock -to $sync_pins
    set_false_path -hold -from $host_clock -to $sync_pins

    # Bound the record FIFO words
    set words [get_cells u_framer/u_records/storage*]
    set_max_delay -ignore_clock_latency $host_period -from $words -to $host_clock
    set_false_path -hold -from $words -to $host_clock

    # Bound the ring load toggle
    set sync_pins [get_pins u_ring/u_sync_load/stage1*/D]
    set_max_delay -ignore_clock_latency $core_period -from $ring_clock -to $sync_pins
    set_false_path -hold -from $ring_clock -to $sync_pins

    # Bound the ring acknowledge
    set sync_pins [get_pins u_ring/u_sync_ack/stage1*/D]
    set_max_delay -ignore_clock_latency $ring_period -from $core_clock -to $sync_pins
    set_false_path -hold -from $core_clock -to $sync_pins

    # Bound the configuration shadow
    set shadow [get_cells u_ring/shadow*]
    set_max_delay -ignore_clock_latency $core_period -from $shadow -to $core_clock
    set_false_path -hold -from $shadow -to $core_clock

    # Bound the status holding register
    set holding [get_cells u_ring/holding*]
    set_max_delay -ignore_clock_latency $ring_period -from $holding -to $ring_clock
    set_false_path -hold -from $holding -to $ring_clock

    # Bound the reset assertion
    # The pad takes up to 1.0 ns of the 8.51 ns period, which leaves the core
    # 7.51 ns.
    set reset_pad 1.0
    set_max_delay -ignore_clock_latency [expr {$core_period - $reset_pad}] -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]

    # Bound the partner resets
    # Name both depths, because synthesis matches one name level per *.
    set alive_pins [get_pins {*/u_sync_*_alive/stage*/RESET_B */*/u_sync_*_alive/stage*/RESET_B}]
    set_max_delay -ignore_clock_latency $core_period -to $alive_pins
    set_false_path -hold -to $alive_pins

    # Bound the scan chain entries
    # Each first SCD pin takes the 40 ns test period without hold, because
    # scan_en deselects it outside shift.
    if {[llength [get_pins -quiet */SCD]]} {
        set scan_heads {}
        set nets [get_nets {lk0_d[*] lk1_d[0] lk1_d[1]}]
        while {[llength $nets]} {
            set next {}
            foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                if {[get_property $pin lib_pin_name] eq "SCD"} {
                    lappend scan_heads $pin
                } elseif {[get_property $cell is_buffer]} {
                    lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                }
            }
            set nets $next
        }
        if {[llength $scan_heads]} {
            set_max_delay -ignore_clock_latency $test_period -to $scan_heads
            set_false_path -hold -to $scan_heads
        }
    }

    # Bound the scan lockup latches
    set lockups [get_cells -quiet -filter "ref_name == sg13g2_dllrq_1" *]
    if {[llength $lockups]} {
        set_max_delay -ignore_clock_latency $core_period -from $lockups
        set_false_path -hold -from $lockups
    }
}
