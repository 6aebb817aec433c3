# Shift paths across clock gates

# Check the settings
foreach name {CROSSINGS_DATABASE CROSSINGS_SPEF CROSSINGS_LIBS CROSSINGS_RECORD CROSSINGS_TABLE CROSSINGS_TARGET SDC_FILE THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "shift_crossings: setting $name is missing"
    }
}
set database $::env(CROSSINGS_DATABASE)
set spef $::env(CROSSINGS_SPEF)
foreach path [list $database $spef $::env(SDC_FILE) {*}$::env(CROSSINGS_LIBS)] {
    if {![file readable $path] || [file size $path] == 0} {
        error "shift_crossings: $path is missing or empty"
    }
}
set_thread_count $::env(THREADS)

# Read the fast corner in shift
foreach lib $::env(CROSSINGS_LIBS) {
    read_liberty $lib
}
read_db $database
read_spef $spef
set ::SIGNOFF_MODE shift
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "shift_crossings: $database, shift mode, wires from $spef"

# Name a gate by its wrapper
proc gate_name {cell} {
    regsub {/u_cell$} [get_full_name $cell] {} name
    return $name
}

# Find the gate above a clock pin
# Walk up through buffers and inverters to the first gate, or to the root of the
# free tree (a port or a test-mode mux).
proc clock_root {pin} {
    set net [get_nets -quiet -of_objects $pin]
    while {[llength $net]} {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {![llength $driver]} {
            set port [get_ports -quiet -of_objects $net -filter "direction==input"]
            if {[llength $port]} {
                return "free ([get_full_name $port])"
            }
            error "shift_crossings: clock net [get_full_name $net] has no driver"
        }
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell is_clock_gate]} {
            return [gate_name $cell]
        }
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
            return "free ([get_full_name $cell])"
        }
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
    }
    error "shift_crossings: [get_full_name $pin] hangs on no clock net"
}

# Count the gates of each unit
set gates {}
foreach cell [get_cells -hierarchical -quiet -filter "is_clock_gate==1"] {
    dict lappend gates [lindex [split [get_full_name $cell] /] 0] [gate_name $cell]
}
if {![dict size $gates]} {
    error "shift_crossings: $database holds no clock gate"
}
set units {}
dict for {unit names} $gates {
    if {[llength $names] > 1} {
        lappend units $unit
    }
}
puts "shift_crossings: [dict size $gates] units with gates, [llength $units] with several ([join $units {, }])"

# Follow each scan step
set steps 0
set rows {}
set unit_steps {}
foreach scan_pin [get_pins -hierarchical -quiet */SCD] {
    set capture [get_cells -of_objects $scan_pin]
    if {![get_property $capture is_sequential]} {
        continue
    }
    set unit [lindex [split [get_full_name $capture] /] 0]
    if {$unit ni $units} {
        continue
    }
    set net [get_nets -quiet -of_objects $scan_pin]
    set launch ""
    while {[llength $net]} {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {![llength $driver]} {
            break
        }
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell is_sequential]} {
            set launch $cell
            break
        }
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
            break
        }
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
    }
    # Skip tied spares and chain heads
    if {$launch eq ""} {
        continue
    }
    incr steps
    dict incr unit_steps $unit
    set launch_clock [get_pins -of_objects $launch -filter "is_register_clock==1"]
    set capture_clock [get_pins -of_objects $capture -filter "is_register_clock==1"]
    if {[llength $launch_clock] != 1 || [llength $capture_clock] != 1} {
        error "shift_crossings: no single clock pin on [get_full_name $launch] or [get_full_name $capture]"
    }
    set launch_gate [clock_root $launch_clock]
    set capture_gate [clock_root $capture_clock]
    if {$launch_gate eq $capture_gate} {
        continue
    }
    set slack [get_property $scan_pin slack_min]
    if {![string is double -strict $slack]} {
        error "shift_crossings: no hold slack at [get_full_name $scan_pin]"
    }
    lappend rows [list $unit [get_full_name $launch] [get_full_name $scan_pin] $launch_gate $capture_gate $slack]
}
if {$steps == 0} {
    error "shift_crossings: no scan step found in [join $units {, }]"
}
set rows [lsort -real -index 5 $rows]
puts "shift_crossings: $steps scan steps in those units, [llength $rows] cross from one subtree to another"

# Write a simple table
proc write_table {out header rows} {
    set widths {}
    foreach title $header {
        lappend widths [string length $title]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set format [join [lmap width $widths {format "%%-%ds" $width}] "  "]
    puts $out $rule
    puts $out [string trimright [format $format {*}$header]]
    puts $out $rule
    foreach row $rows {
        puts $out [string trimright [format $format {*}$row]]
    }
    puts $out $rule
}

# Sum up by unit
set summary {}
set negative 0
foreach unit $units {
    set count 0
    set worst ""
    foreach row $rows {
        if {[lindex $row 0] eq $unit} {
            incr count
            if {$worst eq "" || [lindex $row 5] < $worst} {
                set worst [lindex $row 5]
            }
        }
    }
    if {$worst ne "" && $worst < 0} {
        incr negative
    }
    set unit_count [expr {[dict exists $unit_steps $unit] ? [dict get $unit_steps $unit] : 0}]
    set worst_text -
    if {$worst ne ""} {
        set worst_text [format %+.3f $worst]
    }
    lappend summary [list "``$unit``" [llength [dict get $gates $unit]] $unit_count $count $worst_text]
    puts [format "shift_crossings: %s %d gates, %d scan steps, %d crossings, worst hold %s ns" $unit \
              [llength [dict get $gates $unit]] $unit_count $count $worst_text]
}

# Write the record
set out [open $::env(CROSSINGS_RECORD) w]
puts $out "Shift paths across clock gate subtrees"
puts $out "======================================"
puts $out ""
puts $out "This record is generated by ``make $::env(CROSSINGS_TARGET)`` (``scripts/shift_crossings.tcl``)."
puts $out "Do not edit it by hand."
puts $out ""
puts $out "A scan step runs from a flip-flop's ``Q`` to the next flip-flop's ``SCD`` pin."
puts $out "Each flip-flop belongs to the first clock gate found by walking up from its"
puts $out "clock pin through buffers and inverters, or to the free tree of its root."
puts $out "A crossing is a step whose two flip-flops belong to different gates, in"
puts $out "every unit with more than one gate. Hold slack is timed at the fast corner in"
puts $out "shift mode with propagated clocks."
puts $out ""
puts $out "=============  ============================================"
puts $out "input          file"
puts $out "=============  ============================================"
puts $out "layout         ``$database``"
puts $out "parasitics     ``$spef``"
puts $out "=============  ============================================"
puts $out ""
puts $out "Units"
puts $out "-----"
puts $out ""
write_table $out {unit gates "scan steps" crossings "worst hold (ns)"} $summary
puts $out ""
puts $out "Worst crossings"
puts $out "---------------"
puts $out ""
set table {}
foreach row $rows {
    lassign $row unit launch capture launch_gate capture_gate slack
    lappend table [list $unit $launch $capture $launch_gate $capture_gate [format %+.3f $slack]]
}
set columns {unit "launch flip-flop" "capture pin" "launch gate" "capture gate" "hold (ns)"}
if {[llength $table]} {
    puts $out "The ten crossings with the least hold slack. The whole list of [llength $table] stands in"
    puts $out "``$::env(CROSSINGS_TABLE)``, written by the same target."
    puts $out ""
    write_table $out $columns [lrange $table 0 9]
} else {
    puts $out "No scan step crosses from one subtree to another."
}
close $out
puts "shift_crossings: wrote $::env(CROSSINGS_RECORD)"

# Write the whole list
set out [open $::env(CROSSINGS_TABLE) w]
puts $out "Shift steps across clock gate subtrees, generated by make $::env(CROSSINGS_TARGET) (scripts/shift_crossings.tcl)"
puts $out "Do not edit it by hand. Layout $database, parasitics $spef, fast corner, shift mode."
puts $out ""
if {[llength $table]} {
    write_table $out $columns $table
} else {
    puts $out "No scan step crosses from one subtree to another."
}
close $out
puts "shift_crossings: wrote $::env(CROSSINGS_TABLE)"
if {$negative} {
    error "shift_crossings: $negative units have a crossing with negative hold slack"
}
