# Clock network slew

# Check the settings
# SLEW_PARASITICS names a SPEF file, or is "estimate" to time the placed wires.
foreach name {SLEW_DATABASE SLEW_CORNER SLEW_LIBS SLEW_PARASITICS SLEW_TARGET SLEW_OUT SIGNOFF_MODE SDC_FILE THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_slew: setting $name is missing"
    }
}
set database $::env(SLEW_DATABASE)
set corner $::env(SLEW_CORNER)
set mode $::env(SIGNOFF_MODE)
set parasitics $::env(SLEW_PARASITICS)
set target $::env(SLEW_TARGET)
if {![string is double -strict $target] || $target <= 0} {
    error "clock_slew: SLEW_TARGET is '$target', not a positive number of ns"
}
set estimated [expr {$parasitics eq "estimate"}]
set inputs [list $database $::env(SDC_FILE) {*}$::env(SLEW_LIBS)]
if {$estimated} {
    if {![info exists ::env(RC_FILE)]} {
        error "clock_slew: setting RC_FILE is missing"
    }
    lappend inputs $::env(RC_FILE)
} else {
    lappend inputs $parasitics
}
foreach path $inputs {
    if {![file readable $path] || [file size $path] == 0} {
        error "clock_slew: $path is missing or empty"
    }
}
set_thread_count $::env(THREADS)
file mkdir $::env(SLEW_OUT)

# Read views, layout and wires
foreach lib $::env(SLEW_LIBS) {
    read_liberty $lib
}
read_db $database
if {$estimated} {
    source $::env(RC_FILE)
    estimate_parasitics -placement
} else {
    read_spef $parasitics
}

# Read the mode's constraints
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "clock_slew: $database, mode $mode, corner $corner, wires [expr {$estimated ? "estimated from placement" : "from $parasitics"}]"

# Find the clock roots
set roots {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port] && [get_property $source direction] eq "input"} {
            lappend roots $source
        }
    }
}
if {![llength $roots]} {
    error "clock_slew: mode $mode defines no clock on an input port"
}

# Walk the clock network
set latch_pins {}
foreach pin [all_registers -level_sensitive -clock_pins] {
    dict set latch_pins [get_full_name $pin] 1
}
set network {}
set drivers {}
set nets {}
foreach root $roots {
    dict set network [get_full_name $root] port
    lappend nets [get_nets -of_objects $root]
}
set seen {}
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set net_name [get_full_name $net]
        if {[dict exists $seen $net_name]} {
            continue
        }
        dict set seen $net_name 1
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            dict set drivers [get_full_name $driver] $net_name
        }
        foreach port [get_ports -quiet -of_objects $net -filter "direction==output"] {
            dict set network [get_full_name $port] port
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set pin_name [get_full_name $pin]
            set cell [get_cells -of_objects $pin]
            set outputs {}
            if {[get_property $cell is_memory]} {
                set kind sram
            } elseif {[get_property $cell is_clock_gate]} {
                set kind gate
                if {[get_property $pin is_clock]} {
                    set outputs [get_pins -of_objects $cell -filter "direction==output"]
                }
            } elseif {[get_property $cell is_sequential]} {
                set kind [expr {[dict exists $latch_pins $pin_name] ? "latch" : "flop"}]
                if {![get_property $pin is_register_clock]} {
                    set kind other
                }
            } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                set kind buffer
                set outputs [get_pins -of_objects $cell -filter "direction==output"]
            } else {
                set kind mux
                set outputs [get_pins -of_objects $cell -filter "direction==output"]
            }
            dict set network $pin_name $kind
            foreach output $outputs {
                dict set network [get_full_name $output] $kind
                set output_net [get_nets -quiet -of_objects $output]
                if {[llength $output_net]} {
                    lappend next $output_net
                }
            }
        }
    }
    set nets $next
}

# Require every clocked pin
set counts {}
dict for {name kind} $network {
    dict incr counts $kind
}
foreach kind {flop sram} {
    if {![dict exists $counts $kind]} {
        error "clock_slew: mode $mode, no $kind clock pin found on the clock network"
    }
}
set missed {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $network [get_full_name $pin]]} {
        lappend missed [get_full_name $pin]
    }
}
foreach sram [get_cells -quiet * -filter "is_memory==1"] {
    set reached 0
    foreach pin [get_pins -of_objects $sram -filter "direction==input"] {
        if {[dict exists $network [get_full_name $pin]]} {
            set reached 1
        }
    }
    if {!$reached} {
        lappend missed [get_full_name $sram]
    }
}
if {[llength $missed]} {
    error "clock_slew: mode $mode, [llength $missed] register or SRAM clock pins lie off the clock network: [lrange $missed 0 4]"
}

# Require extracted clock nets
if {!$estimated} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set bare {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {[dict exists $drivers $name]} {
            lappend bare [dict get $drivers $name]
        }
    }
    if {[llength $bare]} {
        error "clock_slew: [llength $bare] clock nets have no parasitics in $parasitics: [lrange $bare 0 4]"
    }
}

# Read each pin's slew
set rows {}
dict for {name kind} $network {
    if {$kind eq "port"} {
        set pin [get_ports $name]
    } else {
        set pin [get_pins $name]
    }
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        error "clock_slew: no slew at $name"
    }
    lappend rows [list [expr {max($rise, $fall)}] $kind $name]
}
set rows [lsort -real -decreasing -index 0 $rows]

# Describe a pin's net
proc describe {name kind} {
    if {$kind eq "port"} {
        set net [get_nets -of_objects [get_ports $name]]
        set cell port
    } else {
        set pin [get_pins $name]
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set net [get_nets -quiet -of_objects $pin]
    }
    if {![llength $net]} {
        return [list $cell - - -]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    set driver_cell port
    if {[llength $driver]} {
        set driver_cell "[get_full_name [get_cells -of_objects $driver]] ([get_property [get_cells -of_objects $driver] ref_name])"
    }
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
    return [list $cell [get_full_name $net] $fanout $driver_cell]
}

# Count the pins over target
set over [dict create]
set worst [dict create]
foreach row $rows {
    lassign $row slew kind name
    if {![dict exists $worst $kind]} {
        dict set worst $kind $row
    }
    if {$slew > $target + 1e-6} {
        dict incr over $kind
    }
}
set over_total 0
dict for {kind count} $over {
    incr over_total $count
}

# Write the report
set report $::env(SLEW_OUT)/${mode}_$corner.txt
set out [open $report w]
puts $out "Clock network slew, generated by scripts/clock_slew.tcl"
puts $out "database $database"
puts $out "mode $mode, corner $corner, wires [expr {$estimated ? "estimated from placement" : "from $parasitics"}]"
puts $out "worst of rise and fall, late side, in ns, against a target of $target ns"
puts $out ""
puts $out [format "%-8s %6s %6s %9s  %s" kind pins over worst "worst pin"]
foreach kind {port buffer mux gate flop latch sram other} {
    if {![dict exists $counts $kind]} {
        continue
    }
    lassign [dict get $worst $kind] slew - name
    set count_over [expr {[dict exists $over $kind] ? [dict get $over $kind] : 0}]
    puts $out [format "%-8s %6d %6d %9.3f  %s" $kind [dict get $counts $kind] $count_over $slew $name]
}
puts $out [format "%-8s %6d %6d %9.3f" all [llength $rows] $over_total [lindex $rows 0 0]]
puts $out ""
puts $out "Worst 25 pins"
puts $out [format "%7s  %-7s %-58s %-18s %6s  %s" slew kind pin cell fanout "net driver"]
foreach row [lrange $rows 0 24] {
    lassign $row slew kind name
    lassign [describe $name $kind] cell net fanout driver_cell
    puts $out [format "%7.3f  %-7s %-58s %-18s %6s  %s" $slew $kind $name $cell $fanout $driver_cell]
}
close $out

# Print the verdict
lassign [lindex $rows 0] slew kind name
set summary [format "clock_slew: %s %s %d pins (%s), worst %.3f ns at %s (%s)" $mode $corner [llength $rows] \
    [join [lmap {key value} $counts {format "%d %s" $value $key}] ", "] $slew $name $kind]
puts $summary
puts "clock_slew: wrote $report"
if {$over_total} {
    puts "clock_slew: $mode $corner FAIL, $over_total pins over $target ns"
    exit 1
}
puts "clock_slew: $mode $corner PASS, every pin within $target ns"
