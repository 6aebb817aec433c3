# Clock network slew

# Check the settings
# SLEW_LEVEL is core or chip. The core is read from its routed database, with
# SLEW_PARASITICS naming a SPEF file, or "estimate" to time the placed wires.
# The chip is read as scripts/flat_open.tcl reads it: both netlists and both
# levels' sign-off parasitics, from the folders SLEW_CHIP and SLEW_CORE.
# Inside make signoff (SIGNOFF_RUNNING 1) an estimate fails.
foreach name {SLEW_LEVEL SLEW_CORNER SLEW_LIBS SLEW_TARGET SLEW_OUT SIGNOFF_MODE SDC_FILE THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_slew: setting $name is missing"
    }
}
set level $::env(SLEW_LEVEL)
set corner $::env(SLEW_CORNER)
set mode $::env(SIGNOFF_MODE)
set target $::env(SLEW_TARGET)
if {![string is double -strict $target] || $target <= 0} {
    error "clock_slew: SLEW_TARGET is '$target', not a positive number of ns"
}
if {$level eq "core"} {
    foreach name {SLEW_DATABASE SLEW_PARASITICS} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "clock_slew: setting $name is missing"
        }
    }
    set database $::env(SLEW_DATABASE)
    set parasitics $::env(SLEW_PARASITICS)
    set estimated [expr {$parasitics eq "estimate"}]
    if {$estimated && [info exists ::env(SIGNOFF_RUNNING)] && $::env(SIGNOFF_RUNNING) eq "1"} {
        error "clock_slew: make signoff needs extracted wires, and SLEW_PARASITICS is 'estimate'"
    }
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
    set opened "database $database"
    set wires [expr {$estimated ? "estimated from placement" : "from $parasitics"}]
} elseif {$level eq "chip"} {
    foreach name {SLEW_CHIP SLEW_CORE CHIP_SDC_FILE} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "clock_slew: setting $name is missing"
        }
    }
    set estimated 0
    set opened "chip $::env(SLEW_CHIP)/layout/final.v, core $::env(SLEW_CORE)/layout/final.v"
    set wires "from $::env(SLEW_CHIP)/parasitics/$corner.spef and $::env(SLEW_CORE)/parasitics/$corner.spef"
} else {
    error "clock_slew: SLEW_LEVEL is '$level', not core or chip"
}
set_thread_count $::env(THREADS)
file mkdir $::env(SLEW_OUT)

# Read views, layout, wires and the mode's constraints
if {$level eq "core"} {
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
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
} else {
    set ::env(FLAT_CHIP) $::env(SLEW_CHIP)
    set ::env(FLAT_CORE) $::env(SLEW_CORE)
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_LIBS) $::env(SLEW_LIBS)
    set ::env(FLAT_CLOCKS) propagated
    source scripts/flat_open.tcl
}
puts "clock_slew: $level, $opened, mode $mode, corner $corner, wires $wires"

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

# Name the pins outside the die and on the pads' nets
# On the chip a port and a pad's pad pin face the board: they are listed as
# board and not judged, since their slew is the board's drive or load. An
# input pad's p2c pin and the loads of its net are listed as padnet and not
# judged either, since the kit's input pad gives slower edges than the target
# at any load: sg13g2_IOPadIn's fall transition at slow is 0.208 ns at its
# smallest table load of 0.024 pF. Pins after the first cell are judged.
set port_kind [expr {$level eq "chip" ? "board" : "port"}]
proc is_pad {cell} {
    return [string match sg13g2_IOPad* [get_property $cell ref_name]]
}
proc is_board_pin {pin} {
    return [expr {$::level eq "chip" && [get_property $pin name] eq "pad"
                  && [is_pad [get_cells -of_objects $pin]]}]
}

# Walk the clock network
# On the chip a net that ends at u_core's input pin goes on inside on the
# net of the same name, and an inner net with the name of an output pin of
# u_core goes on outside.
set latch_pins {}
foreach pin [all_registers -level_sensitive -clock_pins] {
    dict set latch_pins [get_full_name $pin] 1
}
set network {}
set drivers {}
set nets {}
foreach root $roots {
    dict set network [get_full_name $root] $port_kind
    lappend nets [get_nets -of_objects $root]
}
set seen {}
set pad_nets {}
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set net_name [get_full_name $net]
        if {[dict exists $seen $net_name]} {
            continue
        }
        dict set seen $net_name 1
        set on_pad_net [dict exists $pad_nets $net_name]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set cell [get_cells -of_objects $driver]
            if {![get_property $cell is_hierarchical] && ![is_board_pin $driver]} {
                dict set drivers [get_full_name $driver] $net_name
            }
        }
        foreach port [get_ports -quiet -of_objects $net -filter "direction==output"] {
            dict set network [get_full_name $port] $port_kind
        }
        if {$level eq "chip"} {
            set boundary [get_pins -quiet $net_name]
            if {[llength $boundary] == 1 && [get_property $boundary direction] eq "output"
                && [get_property [get_cells -of_objects $boundary] is_hierarchical]} {
                dict set network $net_name boundary
                lappend next [get_nets -of_objects $boundary]
            }
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set pin_name [get_full_name $pin]
            set cell [get_cells -of_objects $pin]
            set outputs {}
            if {[get_property $cell is_hierarchical]} {
                set inner [get_nets -quiet $pin_name]
                if {[llength $inner] != 1} {
                    error "clock_slew: no net $pin_name inside [get_full_name $cell]"
                }
                dict set network $pin_name [expr {$on_pad_net ? "padnet" : "boundary"}]
                if {$on_pad_net} {
                    dict set pad_nets [get_full_name $inner] 1
                }
                lappend next $inner
                continue
            } elseif {[is_board_pin $pin]} {
                set kind board
                set outputs [get_pins -of_objects $cell -filter "direction==output"]
            } elseif {[get_property $cell is_memory]} {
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
            } elseif {[is_pad $cell]} {
                set kind pad
                set outputs [get_pins -of_objects $cell -filter "direction==output"]
            } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                set kind buffer
                set outputs [get_pins -of_objects $cell -filter "direction==output"]
            } else {
                set outputs [get_pins -quiet -of_objects $cell -filter "direction==output"]
                set kind [expr {[llength $outputs] ? "mux" : "other"}]
            }
            dict set network $pin_name [expr {$on_pad_net && $kind ne "board" ? "padnet" : $kind}]
            foreach output $outputs {
                set output_net [get_nets -quiet -of_objects $output]
                if {[is_board_pin $output]} {
                    set output_kind board
                } elseif {[is_pad $cell]} {
                    set output_kind padnet
                    if {[llength $output_net]} {
                        dict set pad_nets [get_full_name $output_net] 1
                    }
                } else {
                    set output_kind $kind
                }
                dict set network [get_full_name $output] $output_kind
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
set required {flop sram}
if {$level eq "chip"} {
    lappend required boundary pad
}
foreach kind $required {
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
foreach sram [get_cells -quiet -hierarchical * -filter "is_memory==1"] {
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
        error "clock_slew: [llength $bare] clock nets have no parasitics: [lrange $bare 0 4]"
    }
}

# Read each pin's slew
set rows {}
dict for {name kind} $network {
    set pin [get_ports -quiet $name]
    if {![llength $pin]} {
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
set judged [lsearch -all -inline -not -index 1 [lsearch -all -inline -not -index 1 $rows board] padnet]

# Describe a pin's net
proc describe {name} {
    set port [get_ports -quiet $name]
    if {[llength $port]} {
        set net [get_nets -of_objects $port]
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
        set driver [lindex $driver 0]
        set driver_cell "[get_full_name [get_cells -of_objects $driver]] ([get_property [get_cells -of_objects $driver] ref_name])"
    }
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
    return [list $cell [get_full_name $net] $fanout $driver_cell]
}

# Count the pins over target
# Board and padnet pins are listed but not judged.
set over [dict create]
set worst [dict create]
foreach row $rows {
    lassign $row slew kind name
    if {![dict exists $worst $kind]} {
        dict set worst $kind $row
    }
    if {$kind ni {board padnet} && $slew > $target + 1e-6} {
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
puts $out "Clock network slew of the $level, generated by scripts/clock_slew.tcl"
puts $out $opened
puts $out "mode $mode, corner $corner, wires $wires"
puts $out "worst of rise and fall, late side, in ns, against a target of $target ns"
if {$level eq "chip"} {
    puts $out "board pins (ports and the pads' pad pins) and padnet pins (an input pad's p2c and its net's loads)"
    puts $out "are listed and not judged: the kit's input pad's edge is slower than the target at any load"
}
puts $out ""
puts $out [format "%-8s %6s %6s %9s  %s" kind pins over worst "worst pin"]
foreach kind {board padnet port pad boundary buffer mux gate flop latch sram other} {
    if {![dict exists $counts $kind]} {
        continue
    }
    lassign [dict get $worst $kind] slew - name
    set count_over [expr {[dict exists $over $kind] ? [dict get $over $kind] : 0}]
    puts $out [format "%-8s %6d %6s %9.3f  %s" $kind [dict get $counts $kind] \
        [expr {$kind in {board padnet} ? "-" : $count_over}] $slew $name]
}
puts $out [format "%-8s %6d %6d %9.3f" judged [llength $judged] $over_total [lindex $judged 0 0]]
puts $out ""
puts $out "Worst 25 judged pins"
puts $out [format "%7s  %-8s %-58s %-18s %6s  %s" slew kind pin cell fanout "net driver"]
foreach row [lrange $judged 0 24] {
    lassign $row slew kind name
    lassign [describe $name] cell net fanout driver_cell
    puts $out [format "%7.3f  %-8s %-58s %-18s %6s  %s" $slew $kind $name $cell $fanout $driver_cell]
}
close $out

# Print the verdict
lassign [lindex $judged 0] slew kind name
set summary [format "clock_slew: %s %s %s %d pins (%s), worst judged %.3f ns at %s (%s)" $level $mode $corner \
    [llength $rows] [join [lmap {key value} $counts {format "%d %s" $value $key}] ", "] $slew $name $kind]
puts $summary
puts "clock_slew: wrote $report"
if {$over_total} {
    puts "clock_slew: $level $mode $corner FAIL, $over_total pins over $target ns"
    exit 1
}
puts "clock_slew: $level $mode $corner PASS, every judged pin within $target ns"
