# Core integration tables

# Read the arguments
if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scripts/integration_views.tcl VIEW_DIR OUTPUT.rst"
    exit 2
}
lassign $argv view_dir out_file
set design gunnlod_core
set corners {slow typ fast}
set lef_file $view_dir/$design.lef
foreach file [list $lef_file {*}[lmap corner $corners {string cat $view_dir/${design}_$corner.lib}]] {
    if {![file readable $file]} {
        error "integration_views: missing $file"
    }
}
puts "integration_views: reading $lef_file"

# Read the abstract
# Count a layer only inside a PORT, because antenna lines name layers too.
set pins {}
set in_port 0
set pin ""
set obstruction_layers {}
set in_obstruction 0
set lef [open $lef_file]
while {[gets $lef line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    set key [lindex $words 0]
    if {$key eq "SIZE"} {
        set width [lindex $words 1]
        set height [lindex $words 3]
    } elseif {$key eq "PIN"} {
        set pin [lindex $words 1]
        dict set pins $pin direction ""
        dict set pins $pin use ""
        dict set pins $pin shapes {}
    } elseif {$key eq "DIRECTION" && $pin ne ""} {
        dict set pins $pin direction [lindex $words 1]
    } elseif {$key eq "USE" && $pin ne ""} {
        dict set pins $pin use [lindex $words 1]
    } elseif {$key eq "PORT"} {
        set in_port 1
    } elseif {$key eq "END" && [lindex $words 1] eq ""} {
        set in_port 0
        set in_obstruction 0
    } elseif {$key eq "END" && [lindex $words 1] eq $pin} {
        set pin ""
    } elseif {$key eq "OBS"} {
        set in_obstruction 1
    } elseif {$key eq "LAYER" && $in_port} {
        set layer [lindex $words 1]
    } elseif {$key eq "LAYER" && $in_obstruction} {
        lappend obstruction_layers [lindex $words 1]
    } elseif {$key eq "RECT" && $in_port && $pin ne ""} {
        dict with pins $pin {
            lappend shapes [list $layer {*}[lrange $words 1 4]]
        }
    }
}
close $lef
if {![info exists width] || [dict size $pins] == 0} {
    error "integration_views: no SIZE or no pins in $lef_file"
}
puts "integration_views: $design $width x $height um, [dict size $pins] pins"

# Read a corner's timing view
proc read_view {file} {
    set view {}
    set pin ""
    set timing_type ""
    set table ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
            set timing_type ""
        } elseif {[regexp {^\s*capacitance : ([0-9.eE+-]+);} $line -> value] && $pin ne ""} {
            dict set view $pin capacitance $value
        } elseif {[regexp {^\s*max_capacitance : ([0-9.eE+-]+);} $line -> value] && $pin ne ""} {
            dict set view $pin max_capacitance $value
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> value]} {
            set timing_type $value
        } elseif {[regexp {^\s*cell_rise\(} $line]} {
            set table rise
        } elseif {[regexp {^\s*cell_fall\(} $line]} {
            set table fall
        } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> values] && $table ne ""} {
            if {$timing_type in {min_clock_tree_path max_clock_tree_path}} {
                dict set view $pin $timing_type $table [split $values ,]
            }
            set table ""
        } elseif {[regexp {template_2\)} $line]} {
            set in_template 1
        } elseif {[info exists in_template] && [regexp {index_1\("([^"]+)"\)} $line -> values]} {
            dict set view {} slews [split $values ,]
            unset in_template
        }
    }
    close $channel
    if {![dict exists $view {} slews]} {
        error "integration_views: $file has no template_2 index"
    }
    return $view
}
foreach corner $corners {
    set view($corner) [read_view $view_dir/${design}_$corner.lib]
    puts "integration_views: read $view_dir/${design}_$corner.lib"
}

# Find pin sides and layers
proc side_of {box width height} {
    lassign $box x0 y0 x1 y1
    if {$x0 == 0} { return West }
    if {$x1 == $width} { return East }
    if {$y0 == 0} { return South }
    if {$y1 == $height} { return North }
    return inside
}
set signal_rows {}
dict for {name info} $pins {
    if {[dict get $info use] in {POWER GROUND}} {
        continue
    }
    set shape [lindex [dict get $info shapes] 0]
    if {$shape eq ""} {
        error "integration_views: pin $name has no shape"
    }
    lassign $shape layer x0 y0 x1 y1
    set side [side_of [lrange $shape 1 4] $width $height]
    if {$side eq "inside"} {
        error "integration_views: pin $name is not on an edge"
    }
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set along [dict get [list West [expr {-$y}] South $x East $y North [expr {-$x}]] $side]
    lappend signal_rows [list $name [dict get $info direction] $side $layer $x $y \
        [format %.2f [expr {$x1 - $x0}]] [format %.2f [expr {$y1 - $y0}]] $along]
}
set side_order {West South East North}
set signal_rows [lsort -real -index 8 $signal_rows]
set signal_rows [lsort -command {apply {{a b} {
    expr {[lsearch {West South East North} [lindex $a 2]] - [lsearch {West South East North} [lindex $b 2]]}
}}} $signal_rows]
puts "integration_views: [llength $signal_rows] signal pins"

# Write the file
set out [open $out_file.next w]
puts $out ".. Generated by scripts/integration_views.tcl (make core-integration-tables) from"
puts $out "   $view_dir; do not edit."
puts $out ""

# List pins by side
puts $out "The abstract is [format %.2f $width] x [format %.2f $height] um with its origin at the"
puts $out "lower-left corner. Pins are listed along each edge in the pad ring's"
puts $out "order: the west edge north to south, the south edge west to east and the"
puts $out "east edge south to north."
puts $out ""
puts $out ".. list-table:: Signal pins by side"
puts $out "   :header-rows: 1"
puts $out "   :widths: 10 8 10 14 16 42"
puts $out ""
puts $out "   * - Side"
puts $out "     - Pins"
puts $out "     - Layer"
puts $out "     - Pitch (um)"
puts $out "     - Span (um)"
puts $out "     - Order"
foreach side $side_order {
    set rows [lsearch -all -inline -index 2 $signal_rows $side]
    if {[llength $rows] == 0} {
        puts $out "   * - $side"
        puts $out "     - 0"
        puts $out "     - \\-"
        puts $out "     - \\-"
        puts $out "     - \\-"
        puts $out "     - no pin"
        continue
    }
    set layers [lsort -unique [lmap row $rows {lindex $row 3}]]
    set index [expr {$side in {West East} ? 5 : 4}]
    set positions [lmap row $rows {lindex $row $index}]
    set gaps {}
    for {set i 1} {$i < [llength $positions]} {incr i} {
        lappend gaps [format %.2f [expr {abs([lindex $positions $i] - [lindex $positions $i-1])}]]
    }
    set gaps [lsort -real -unique $gaps]
    set pitch [expr {[llength $gaps] == 1 ? [lindex $gaps 0] : "[lindex $gaps 0] to [lindex $gaps end]"}]
    set low [format %.2f [tcl::mathfunc::min {*}$positions]]
    set high [format %.2f [tcl::mathfunc::max {*}$positions]]
    set axis [expr {$side in {West East} ? "y" : "x"}]
    puts $out "   * - $side"
    puts $out "     - [llength $rows]"
    puts $out "     - [join $layers {, }]"
    puts $out "     - $pitch"
    puts $out "     - $axis $low to $high"
    puts $out "     - [join [lmap row $rows {string cat ``[lindex $row 0]``}] {, }]"
}
puts $out ""

# List every signal pin
puts $out ".. list-table:: Signal pins, with capacitance and load limit from the slow view"
puts $out "   :header-rows: 1"
puts $out "   :widths: 16 10 8 10 12 12 12 10 10"
puts $out ""
puts $out "   * - Pin"
puts $out "     - Direction"
puts $out "     - Side"
puts $out "     - Layer"
puts $out "     - Centre x (um)"
puts $out "     - Centre y (um)"
puts $out "     - Shape (um)"
puts $out "     - Capacitance (fF)"
puts $out "     - Load limit (fF)"
foreach row $signal_rows {
    lassign $row name direction side layer x y shape_w shape_h
    set capacitance "\\-"
    set limit "\\-"
    if {[dict exists $view(slow) $name capacitance]} {
        set capacitance [format %.1f [expr {1000.0 * [dict get $view(slow) $name capacitance]}]]
    }
    if {[dict exists $view(slow) $name max_capacitance]} {
        set limit [format %.0f [expr {1000.0 * [dict get $view(slow) $name max_capacitance]}]]
    }
    puts $out "   * - ``$name``"
    puts $out "     - [string tolower $direction]"
    puts $out "     - $side"
    puts $out "     - $layer"
    puts $out "     - [format %.2f $x]"
    puts $out "     - [format %.2f $y]"
    puts $out "     - $shape_w x $shape_h"
    puts $out "     - $capacitance"
    puts $out "     - $limit"
}
puts $out ""

# List the supply pins
puts $out ".. list-table:: Supply pins"
puts $out "   :header-rows: 1"
puts $out "   :widths: 10 12 10 12 14 42"
puts $out ""
puts $out "   * - Net"
puts $out "     - Layer"
puts $out "     - Straps"
puts $out "     - Width (um)"
puts $out "     - Pitch (um)"
puts $out "     - Extent (um)"
dict for {name info} $pins {
    if {[dict get $info use] ni {POWER GROUND}} {
        continue
    }
    set shapes [dict get $info shapes]
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    set widths [lsort -real -unique [lmap shape $shapes {format %.2f [expr {[lindex $shape 3] - [lindex $shape 1]}]}]]
    set xs [lsort -real [lmap shape $shapes {lindex $shape 1}]]
    set gaps {}
    for {set i 1} {$i < [llength $xs]} {incr i} {
        lappend gaps [format %.2f [expr {[lindex $xs $i] - [lindex $xs $i-1]}]]
    }
    set gaps [lsort -real -unique $gaps]
    set pitch [expr {[llength $gaps] == 1 ? [lindex $gaps 0] : "[lindex $gaps 0] to [lindex $gaps end]"}]
    set y0 [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 4}]]
    puts $out "   * - $name"
    puts $out "     - [join $layers {, }]"
    puts $out "     - [llength $shapes]"
    puts $out "     - [join $widths {, }]"
    puts $out "     - $pitch"
    puts $out "     - upright, x [lindex $xs 0] to [lindex $xs end], y $y0 to $y1"
}
puts $out ""

# List the obstructions
set obstruction_layers [lsort -unique $obstruction_layers]
puts $out "The abstract obstructs the whole outline on [join $obstruction_layers {, }]."
puts $out ""

# Report the clock insertion
set slews [dict get $view(slow) {} slews]
set pick {0 4}
puts $out ".. list-table:: Clock insertion from the timing views, rising edge (ns)"
puts $out "   :header-rows: 1"
puts $out "   :widths: 14 10 19 19 19 19"
puts $out ""
puts $out "   * - Clock pin"
puts $out "     - Corner"
foreach index $pick {
    set slew [format %.3f [lindex $slews $index]]
    puts $out "     - Earliest, $slew ns transition"
    puts $out "     - Latest, $slew ns transition"
}
set clock_pins [lsort [lmap row $signal_rows {
    expr {[dict exists $view(slow) [lindex $row 0] max_clock_tree_path] ? [lindex $row 0] : [continue]}
}]]
if {[llength $clock_pins] == 0} {
    error "integration_views: no clock tree path arcs in the timing views"
}
foreach name $clock_pins {
    foreach corner $corners {
        foreach type {min_clock_tree_path max_clock_tree_path} {
            if {![dict exists $view($corner) $name $type rise]} {
                error "integration_views: $name has no $type at $corner"
            }
        }
        set corner_slews [lmap slew [dict get $view($corner) {} slews] {format %.3f $slew}]
        if {$corner_slews ne [lmap slew $slews {format %.3f $slew}]} {
            error "integration_views: the $corner view indexes its clock arcs differently"
        }
        puts $out "   * - ``$name``"
        puts $out "     - $corner"
        foreach index $pick {
            foreach type {min_clock_tree_path max_clock_tree_path} {
                puts $out "     - [format %.3f [lindex [dict get $view($corner) $name $type rise] $index]]"
            }
        }
    }
}
close $out
file rename -force $out_file.next $out_file
puts "integration_views: [llength $clock_pins] clock pins, written $out_file"
