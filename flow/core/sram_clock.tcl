# SRAM clock advance

# Average the launch arrivals
proc launch_mean {sram} {
    set inputs [get_pins -of_objects $sram -filter "direction==input && is_clock==0"]
    set sum 0.0
    set count 0
    foreach start [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $start is_register_clock] && [llength [get_property $start clocks]]} {
            set sum [expr {$sum + [get_property $start arrival_max_rise]}]
            incr count
        }
    }
    if {$count == 0} {
        error "sram_clock: [get_full_name $sram] has no launching register"
    }
    return [list [expr {$sum / $count}] $count]
}

# Measure every SRAM's advance
proc sram_advances {} {
    set rows {}
    foreach sram [get_cells * -filter "is_memory==1"] {
        set clock_pin ""
        foreach pin [get_pins -of_objects $sram -filter "is_clock==1"] {
            if {[llength [get_property $pin clocks]]} {
                set clock_pin $pin
            }
        }
        if {$clock_pin eq ""} {
            error "sram_clock: [get_full_name $sram] has no clocked pin"
        }
        set arrival [get_property $clock_pin arrival_max_rise]
        lassign [launch_mean $sram] channel count
        lappend rows [list [get_full_name $clock_pin] $arrival $channel $count [expr {$channel - $arrival}]]
    }
    if {[llength $rows] == 0} {
        error "sram_clock: the design has no SRAM"
    }
    return $rows
}

# Report the advances
proc report_sram_advances {stage} {
    set advance $::env(SRAM_CLOCK_ADVANCE)
    set tolerance $::env(SRAM_CLOCK_TOLERANCE)
    set outside 0
    set low 1e9
    set high -1e9
    foreach row [sram_advances] {
        lassign $row pin arrival channel count ahead
        set low [expr {min($low, $ahead)}]
        set high [expr {max($high, $ahead)}]
        set verdict ok
        if {abs($ahead - $advance) > $tolerance} {
            set verdict outside
            incr outside
        }
        puts [format "%s: %s at %.3f ns, %.3f ns ahead of its channel (%.3f ns over %d registers), %s" \
                  $stage $pin $arrival $ahead $channel $count $verdict]
    }
    puts [format "%s: SRAM clock advance %.3f to %.3f ns, window %.3f +/- %.3f ns" \
              $stage $low $high $advance $tolerance]
    return $outside
}
