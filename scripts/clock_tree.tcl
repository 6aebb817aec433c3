# Clock insertion and skew

source scripts/flat_open.tcl
if {![info exists ::env(FLAT_OUT)]} {
    error "clock_tree: setting FLAT_OUT is missing"
}
if {$clocks ne "propagated"} {
    error "clock_tree: the clocks must be propagated through a built tree, not $clocks"
}
file mkdir $::env(FLAT_OUT)
set summary $::env(FLAT_OUT)/clocks_${mode}_${corner}.txt

# Require a built tree
set largest 0
foreach pin [all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && ![info exists loads([get_full_name $net])]} {
        set loads([get_full_name $net]) [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        if {$loads([get_full_name $net]) > $largest} {
            set largest $loads([get_full_name $net])
            set largest_net [get_full_name $net]
        }
    }
}
if {$largest > 64} {
    error "clock_tree: no clock tree is built: $largest_net drives $largest clock pins"
}

# Read a pin list's arrivals
proc arrivals {pins} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value]} {
            error "clock_tree: no arrival at [get_full_name $pin]"
        }
        lappend values $value
    }
    return $values
}
proc spread {values} {
    if {[llength $values] == 0} {
        return [list - - - -]
    }
    set sorted [lsort -real $values]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / [llength $values]}]
    return [list [format %.3f $low] [format %.3f $mean] [format %.3f $high] [format %.3f [expr {$high - $low}]]]
}

# Measure each clock
# Count the SRAMs apart, because the core runs their clock pins early on
# purpose.
set rows {}
set sram_pins {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$name eq "out_clk"} {
        continue
    }
    set registers {}
    set memories {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        # Keep pins the clock reaches
        # all_registers ignores the test-mode mux selects, so a pin counts only
        # when the timer gives it this clock.
        if {[lsearch -exact [get_name [get_property $pin clocks]] $name] < 0} {
            continue
        }
        if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend memories $pin
            lappend sram_pins $pin
        } else {
            lappend registers $pin
        }
    }
    if {[llength $registers] == 0} {
        error "clock_tree: $name reaches no register"
    }
    set source [lindex [get_property $clock sources] 0]
    set boundary [get_pins -quiet u_core/[get_full_name $source]]
    set chip_share -
    if {[llength $boundary]} {
        set chip_share [format %.3f [get_property $boundary arrival_max_rise]]
    }
    lassign [spread [arrivals $registers]] low mean high skew
    lassign [spread [arrivals $memories]] memory_low memory_mean memory_high memory_skew
    lassign [spread [arrivals [concat $registers $memories]]] - - - all_skew
    lappend rows [list $name [llength $registers] [llength $memories] $chip_share $low $mean $high $skew \
                      $memory_low $memory_high $all_skew]
}

# Measure the forwarded clock
set port [get_ports out_clk]
set forwarded [get_property $port arrival_max_rise]
set launches {}
foreach end [find_timing_paths -path_delay max -to [get_ports {out_d[*] out_frame}] -group_path_count 100 -endpoint_path_count 1] {
    set register [get_cells -of_objects [[[$end path] start_path] pin]]
    foreach pin [get_pins -of_objects $register -filter "is_register_clock"] {
        if {$pin ni $launches} {
            lappend launches $pin
        }
    }
}
if {![string is double -strict $forwarded] || [llength $launches] == 0} {
    error "clock_tree: no arrival of out_clk at its port or no launching register"
}
lassign [spread [arrivals $launches]] launch_low launch_mean launch_high launch_skew
set forward_row [list out_clk [llength $launches] [format %.3f $forwarded] $launch_low $launch_high \
                     [format %.3f [expr {$forwarded - $launch_high}]] [format %.3f [expr {$forwarded - $launch_low}]]]

# Check the SRAM clock advance
# The window is judged on the mean launch at the slow corner. The earliest and
# latest launches are figures only.
foreach name {SRAM_CLOCK_ADVANCE SRAM_CLOCK_TOLERANCE} {
    if {![info exists ::env($name)]} {
        error "clock_tree: setting $name is missing"
    }
    if {![string is double -strict $::env($name)]} {
        error "clock_tree: setting $name is '$::env($name)', not a number"
    }
}
if {[llength $sram_pins] == 0} {
    error "clock_tree: no SRAM clock pin is clocked"
}
set sram_rows {}
set sram_outside {}
set judged [string match slow* $corner]
foreach pin $sram_pins {
    set sram [get_cells -of_objects $pin]
    set inputs [get_pins -of_objects $sram -filter "direction==input && is_clock==0"]
    set launches {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $start is_register_clock] && [llength [get_property $start clocks]]} {
            lappend launches $start
        }
    }
    if {[llength $launches] == 0} {
        error "clock_tree: [get_full_name $sram] has no launching register"
    }
    set launch_arrivals [arrivals $launches]
    lassign [spread $launch_arrivals] - channel - -
    set arrival [lindex [arrivals [list $pin]] 0]
    set ahead [expr {$channel - $arrival}]
    # Find the launch extremes
    set first_index 0
    set last_index 0
    for {set index 1} {$index < [llength $launch_arrivals]} {incr index} {
        if {[lindex $launch_arrivals $index] < [lindex $launch_arrivals $first_index]} {
            set first_index $index
        }
        if {[lindex $launch_arrivals $index] > [lindex $launch_arrivals $last_index]} {
            set last_index $index
        }
    }
    set first_arrival [lindex $launch_arrivals $first_index]
    set last_arrival [lindex $launch_arrivals $last_index]
    set first_name [get_full_name [get_cells -of_objects [lindex $launches $first_index]]]
    set last_name [get_full_name [get_cells -of_objects [lindex $launches $last_index]]]
    set verdict inside
    if {!$judged} {
        set verdict -
    } elseif {abs($ahead - $::env(SRAM_CLOCK_ADVANCE)) > $::env(SRAM_CLOCK_TOLERANCE) + 1e-9} {
        set verdict outside
        lappend sram_outside [get_full_name $sram]
    }
    lappend sram_rows [list [get_full_name $sram] [format %.3f $arrival] $channel [llength $launches] \
                           [format %.3f $ahead] $verdict \
                           [format %.3f [expr {$first_arrival - $arrival}]] [format %.3f [expr {$last_arrival - $arrival}]] \
                           $first_name [format %.3f $first_arrival] $last_name [format %.3f $last_arrival]]
}

# Count the delay cells
set delay_cells [get_cells -hierarchical -quiet -filter "ref_name=~sg13g2_dlygate*"]
set delay_list {}
set delay_area 0.0
set sram_delay_count 0
set sram_delay_area 0.0
foreach cell $delay_cells {
    set area [get_property [get_lib_cells -of_objects $cell] area]
    set delay_area [expr {$delay_area + $area}]
    set nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
    set reaches 0
    while {[llength $nets] && !$reaches} {
        set next {}
        foreach load [get_pins -quiet -of_objects $nets -filter "direction==input"] {
            set load_cell [get_cells -of_objects $load]
            if {[get_property $load_cell is_memory]} {
                set reaches 1
            } elseif {[get_property $load_cell is_buffer] || [string match sg13g2_dlygate* [get_property $load_cell ref_name]]} {
                lappend next [get_nets -of_objects [get_pins -of_objects $load_cell -filter "direction==output"]]
            }
        }
        set nets $next
    }
    if {$reaches} {
        incr sram_delay_count
        set sram_delay_area [expr {$sram_delay_area + $area}]
    }
    lappend delay_list [list [get_full_name $cell] [get_property $cell ref_name] $area [expr {$reaches ? "sram" : "other"}]]
}
set delay_row [list [llength $delay_cells] [format %.1f $delay_area] $sram_delay_count [format %.1f $sram_delay_area]]

# Write the table
set out [open $summary w]
puts $out "Clock insertion and skew of gunnlod with u_core from its netlist, generated by scripts/clock_tree.tcl"
puts $out "chip $::env(FLAT_CHIP), core $::env(FLAT_CORE)"
puts $out "mode $mode, corner $corner, late arrivals of the rising edge from the chip's clock pins, in ns"
puts $out ""
puts $out [format "%-9s %9s %5s %10s %9s %9s %9s %9s %10s %10s %9s" clock registers srams "to u_core" \
    "reg min" "reg mean" "reg max" "reg skew" "sram min" "sram max" "all skew"]
foreach row $rows {
    puts $out [format "%-9s %9s %5s %10s %9s %9s %9s %9s %10s %10s %9s" {*}$row]
}
puts $out ""
puts $out [format "%-9s %9s %9s %11s %11s %11s %11s" clock launches "at port" "launch min" "launch max" \
    "offset min" "offset max"]
puts $out [format "%-9s %9s %9s %11s %11s %11s %11s" {*}$forward_row]
puts $out ""
puts $out "SRAM clock advance over the launching registers' mean, window $::env(SRAM_CLOCK_ADVANCE) +/- $::env(SRAM_CLOCK_TOLERANCE) ns[expr {$judged ? {} : { (not judged at this corner)}}]"
puts $out "and over the earliest and the latest launching register (figures, not judged)"
puts $out [format "%-28s %9s %9s %9s %9s %8s %9s %9s" sram "at pin" "launches" registers advance window earliest latest]
foreach row $sram_rows {
    puts $out [format "%-28s %9s %9s %9s %9s %8s %9s %9s" {*}[lrange $row 0 7]]
}
puts $out ""
puts $out [format "%-28s %-46s %9s %-46s %9s" sram "earliest launching register" "at clock" "latest launching register" "at clock"]
foreach row $sram_rows {
    lassign $row name - - - - - - - first_name first_arrival last_name last_arrival
    puts $out [format "%-28s %-46s %9s %-46s %9s" $name $first_name $first_arrival $last_name $last_arrival]
}
puts $out ""
puts $out [format "%-12s %9s %9s %10s %10s" "delay cells" count "area um2" "to SRAMs" "area um2"]
puts $out [format "%-12s %9s %9s %10s %10s" all {*}$delay_row]
close $out

# Print the figures
foreach row $rows {
    lassign $row name registers memories chip_share low mean high skew memory_low memory_high all_skew
    puts "clock_tree: $mode $corner $name insertion $low..$high ns (chip $chip_share), skew $skew ns over $registers registers, SRAMs $memory_low..$memory_high ns, skew with SRAMs $all_skew ns"
}
lassign $forward_row name launches forwarded - - offset_low offset_high
puts "clock_tree: $mode $corner out_clk at its port $forwarded ns, $offset_low..$offset_high ns after its $launches launching registers"
set advance_low 1e9
set advance_high -1e9
set worst_low 1e9
set worst_high -1e9
foreach row $sram_rows {
    lassign $row name arrival channel count ahead verdict first_ahead last_ahead first_name - last_name -
    set judgement [expr {$verdict eq "-" ? "not judged at this corner" : "$verdict the window"}]
    puts "clock_tree: $mode $corner SRAM $name at $arrival ns, $ahead ns ahead of its $count launching registers ($channel ns), $judgement; $first_ahead ns ahead of the earliest ($first_name), $last_ahead ns of the latest ($last_name)"
    set advance_low [expr {min($advance_low, $ahead)}]
    set advance_high [expr {max($advance_high, $ahead)}]
    set worst_low [expr {min($worst_low, $first_ahead)}]
    set worst_high [expr {max($worst_high, $last_ahead)}]
}
puts [format "clock_tree: %s %s SRAM clock advance %.3f to %.3f ns over the mean, %.3f ns over an earliest and %.3f ns over a latest launching register" \
          $mode $corner $advance_low $advance_high $worst_low $worst_high]
set delay_file $::env(FLAT_OUT)/delay_cells_${mode}_${corner}.txt
set out [open $delay_file w]
puts $out "# Delay cells of gunnlod with u_core from its netlist, generated by scripts/clock_tree.tcl"
puts $out "# instance, cell, area in um2, sram where a chain of buffers and delay cells ends at an SRAM input"
foreach row $delay_list {
    puts $out [join $row "\t"]
}
close $out
lassign $delay_row count area sram_count sram_area
puts "clock_tree: $mode $corner $count delay cells, $area um2; $sram_count of them hold SRAM inputs, $sram_area um2"
puts "clock_tree: wrote $summary"
if {[llength $sram_outside]} {
    puts "clock_tree: $mode $corner [llength $sram_outside] SRAM clocks outside the window"
    error "clock_tree: $mode $corner [llength $sram_outside] SRAM clocks outside the window of $::env(SRAM_CLOCK_ADVANCE) +/- $::env(SRAM_CLOCK_TOLERANCE) ns: $sram_outside"
}
if {$judged} {
    puts "clock_tree: $mode $corner every SRAM clock inside the window of $::env(SRAM_CLOCK_ADVANCE) +/- $::env(SRAM_CLOCK_TOLERANCE) ns"
}
