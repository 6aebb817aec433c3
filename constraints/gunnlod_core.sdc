# Core timing constraints

# Select the mode
# Sign-off sets SIGNOFF_MODE to func, shift or capture; the flow takes func
# when it is unset.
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

# Periods
set core_period 8.51
set link_period 10.0
set host_period 10.0
set ring_period 100.0
set test_period 40.0

# Functional clocks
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

# Forwarded clock
# The chip's timing views are written without it, so that they keep the
# arc from host_clk to out_clk and the chip can generate out_clk at its pad.
if {!$test && !$view} {
    create_generated_clock -name out_clk -source [get_ports host_clk] -divide_by 1 [get_ports out_clk]
    set_clock_uncertainty -setup 0.30 [get_clocks out_clk]
}

# Test clock
# In test mode the kit muxes u_clkrst/u_tm_* put every domain on core_clk, so
# core_clk is the only clock. out_clk then forwards core_clk.
if {$test} {
    create_clock -name core_clk -period $test_period [get_ports core_clk]
    create_generated_clock -name out_clk -source [get_ports core_clk] -divide_by 1 [get_ports out_clk]
    set_clock_uncertainty -setup 1.2 [all_clocks]
}
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# test_mode selects the clock muxes and the reset bypass; scan_en selects the
# scan path of every flip-flop and opens every clock gate. Each mode holds
# them at its own values.
set_case_analysis [expr {$test ? 1 : 0}] [get_ports test_mode]
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# Drivers and loads
# An input pad's p2c pin drives no harder than sg13g2_buf_2; an output pad's
# c2p pin and its wire load each output with 80 fF. The chip's timing views
# are written with CORE_VIEW = 1 and no driving cell, since the chip's pads
# drive the core's inputs themselves.
if {!$view} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.080 [all_outputs]

# Link inputs
# Each link's data counts from its own forwarded clock at the core's port.
set link0_inputs [get_ports {lk0_d[*] lk0_frame}]
set link1_inputs [get_ports {lk1_d[*] lk1_frame}]
if {!$test} {
    set_input_delay -clock lk0_clk -max 5.21 $link0_inputs
    set_input_delay -clock lk0_clk -min 0.98 $link0_inputs
    set_input_delay -clock lk1_clk -max 5.21 $link1_inputs
    set_input_delay -clock lk1_clk -min 0.98 $link1_inputs
}

# Output link
# out_clk leaves through the same pad type as the data, so the data counts
# from out_clk at the core's port.
set link_outputs [get_ports {out_d[*] out_frame}]
if {!$test && !$view} {
    set_output_delay -clock out_clk -max 4.41 $link_outputs
    set_output_delay -clock out_clk -min -0.59 $link_outputs
}

# Control ring
set ring_inputs [get_ports {ring_in ring_load}]
if {!$test} {
    set_input_delay -clock ring_clk -max 45.71 $ring_inputs
    set_input_delay -clock ring_clk -min -0.02 $ring_inputs
    set_output_delay -clock ring_clk -max 48.99 [get_ports ring_out]
    set_output_delay -clock ring_clk -min 1.23 [get_ports ring_out]
}

# Tester timing
# In test mode the tester drives and strobes every data pin on core_clk,
# the reset included, since the reset synchronisers are bypassed.
if {$test} {
    set test_inputs [get_ports {lk0_d[*] lk0_frame lk1_d[*] lk1_frame ring_in ring_load rst_n}]
    set test_outputs [get_ports {out_d[*] out_frame ring_out}]
    set_input_delay -clock core_clk -max 10.71 $test_inputs
    set_input_delay -clock core_clk -min -0.02 $test_inputs
    set_output_delay -clock core_clk -max 13.99 $test_outputs
    set_output_delay -clock core_clk -min 1.23 $test_outputs
}

# Crossings
# Each crossing gets a delay bound and no hold check. A Gray code stays
# readable only if all its bits land within one source period of each other,
# and the destination needs it within one of its own periods, so its bound is
# the shorter period less an allowance for the launch and capture clock skew.
# Other crossings are bounded by one destination period.
if {!$test} {
    set skew_allowance 1.0
    set gray_link [expr {min($link_period, $core_period) - $skew_allowance}]
    set gray_host [expr {min($host_period, $core_period) - $skew_allowance}]

    foreach link {0 1} {
        set receiver u_lrx$link
        set link_clock [get_clocks lk${link}_clk]
        set core_clock [get_clocks core_clk]

        # Link FIFO write pointer into core_clk
        # The Gray pointer changes one bit a write, read through u_sync_wptr.
        set sync_pins [get_pins $receiver/u_fifo/u_sync_wptr/stage1*/D]
        set_max_delay -ignore_clock_latency $gray_link -from $link_clock -to $sync_pins
        set_false_path -hold -from $link_clock -to $sync_pins

        # Link FIFO read pointer into the link clock
        # The Gray pointer changes one bit a pop, read through u_sync_rptr.
        set sync_pins [get_pins $receiver/u_fifo/u_sync_rptr/stage1*/D]
        set_max_delay -ignore_clock_latency $gray_link -from $core_clock -to $sync_pins
        set_false_path -hold -from $core_clock -to $sync_pins

        # Link FIFO words into core_clk
        # A word is written two core edges or more before its write pointer
        # arrives, so one core period bounds its path.
        set words [get_cells $receiver/u_fifo/storage*]
        set_max_delay -ignore_clock_latency $core_period -from $words -to $core_clock
        set_false_path -hold -from $words -to $core_clock

        # Frame-error and overrun counts into core_clk
        # Each event steps a 3-bit Gray count, read through its synchroniser.
        set sync_pins [get_pins "$receiver/u_sync_frame_err/stage1*/D $receiver/u_sync_overrun/stage1*/D"]
        set_max_delay -ignore_clock_latency $gray_link -from $link_clock -to $sync_pins
        set_false_path -hold -from $link_clock -to $sync_pins
    }

    set host_clock [get_clocks host_clk]
    set core_clock [get_clocks core_clk]
    set ring_clock [get_clocks ring_clk]

    # Record FIFO write pointer into host_clk
    # The Gray pointer changes one bit a write, read through u_sync_wptr.
    set sync_pins [get_pins u_framer/u_records/u_sync_wptr/stage1*/D]
    set_max_delay -ignore_clock_latency $gray_host -from $core_clock -to $sync_pins
    set_false_path -hold -from $core_clock -to $sync_pins

    # Record FIFO read pointer into core_clk
    # The Gray pointer changes one bit a pop, read through u_sync_rptr.
    set sync_pins [get_pins u_framer/u_records/u_sync_rptr/stage1*/D]
    set_max_delay -ignore_clock_latency $gray_host -from $host_clock -to $sync_pins
    set_false_path -hold -from $host_clock -to $sync_pins

    # Record FIFO words into host_clk
    # A record is written two host edges or more before its write pointer
    # arrives, so one host period bounds its path.
    set words [get_cells u_framer/u_records/storage*]
    set_max_delay -ignore_clock_latency $host_period -from $words -to $host_clock
    set_false_path -hold -from $words -to $host_clock

    # Ring load toggle into core_clk
    # One bit that changes once a load, read through u_sync_load.
    set sync_pins [get_pins u_ring/u_sync_load/stage1*/D]
    set_max_delay -ignore_clock_latency $core_period -from $ring_clock -to $sync_pins
    set_false_path -hold -from $ring_clock -to $sync_pins

    # Ring acknowledge into ring_clk
    # One bit that changes once a load, read through u_sync_ack.
    set sync_pins [get_pins u_ring/u_sync_ack/stage1*/D]
    set_max_delay -ignore_clock_latency $ring_period -from $core_clock -to $sync_pins
    set_false_path -hold -from $core_clock -to $sync_pins

    # Configuration shadow into core_clk
    # The shadow is written two core edges or more before its load toggle
    # arrives and holds until the next acknowledged load, so one core period
    # bounds its path.
    set shadow [get_cells u_ring/shadow*]
    set_max_delay -ignore_clock_latency $core_period -from $shadow -to $core_clock
    set_false_path -hold -from $shadow -to $core_clock

    # Status holding register into ring_clk
    # The holding register is written before the acknowledge returns and a
    # load reads it only after that, so one ring period bounds its path.
    set holding [get_cells u_ring/holding*]
    set_max_delay -ignore_clock_latency $ring_period -from $holding -to $ring_clock
    set_false_path -hold -from $holding -to $ring_clock

    # Reset assertion
    # rst_n clears every domain at once and each domain releases it through
    # its own synchroniser in u_clkrst, so the assertion is bounded by the
    # shortest period from the chip pin and has no removal check. The pad
    # takes 1.0 ns of it at most, so the core's share is 7.51 ns.
    set reset_pad 1.0
    set_max_delay -ignore_clock_latency [expr {$core_period - $reset_pad}] -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]

    # Partner resets
    # Each u_sync_*_alive takes another domain's synchronised reset as its
    # clear and releases it in two stages of its own clock, so that path is
    # bounded by the shortest period and has no removal check.
    # Synthesis matches one level of the name for each *, so both depths are
    # named.
    set alive_pins [get_pins {*/u_sync_*_alive/stage*/RESET_B */*/u_sync_*_alive/stage*/RESET_B}]
    set_max_delay -ignore_clock_latency $core_period -to $alive_pins
    set_false_path -hold -to $alive_pins

    # Scan chain entries
    # The scan flip-flops' SCD checks hold whatever scan_en is, so func
    # timing covers the chains and repair fixes their hold. Outside shift a
    # chain carries no data: scan_en deselects every first scan input. The
    # entry from a link data pin matters only in shift, where the 40 ns test
    # clock and the tester's budget time it, with the hold delay that repair
    # puts behind the pad. Outside shift it is bounded by the test period,
    # 40 ns, from the link clock's edge at the chip pin, which the input delay
    # (board and pad, 5.21 ns) starts, as the chip states it, and has no hold
    # check. A chain never begins on its entry pin's own link clock (the scan
    # stitch stops on one), so this bound and its hold exception always join
    # two clocks.
    # The bound names the chains' first SCD pins alone, through the input
    # buffers and hold delay cells behind them, so that the link pins keep
    # their input delays as the only constraint on their data paths.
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

    # Scan lockup latches
    # A lockup latch joins two domains in a chain and carries no data outside
    # shift, so its path is bounded by the shortest period and has no hold
    # check.
    set lockups [get_cells -quiet -filter "ref_name == sg13g2_dllrq_1" *]
    if {[llength $lockups]} {
        set_max_delay -ignore_clock_latency $core_period -from $lockups
        set_false_path -hold -from $lockups
    }
}
