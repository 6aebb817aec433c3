# Pad list with bond order

set chip_dir $::env(CHIP_DIR)
set stage [expr {[info exists ::env(PADLIST_STAGE)] ? $::env(PADLIST_STAGE) : "place"}]
set rst_file [expr {[info exists ::env(PADLIST_RST)] ? $::env(PADLIST_RST) : "doc/padlist.rst"}]
set csv_file [file rootname $rst_file].csv
read_db $chip_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set side_length [expr {double([$die dx]) / $dbu}]
puts "padlist: reading $chip_dir/$stage.odb"

# Collect the pads
# A pad's signal is the net on its bond pad, so supply pads name their rail.
set pads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
        continue
    }
    set name [$inst getName]
    set bond [$block findInst IO_BOND_$name]
    if {$bond eq "NULL"} {
        error "padlist: $name has no bond pad"
    }
    set net [[$bond findITerm pad] getNet]
    if {$net eq "NULL"} {
        error "padlist: the bond pad of $name is on no net"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set bond_box [$bond getBBox]
    set bond_x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2.0 / $dbu}]
    set bond_y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2.0 / $dbu}]

    # Find the nearest die edge
    set edges [list [list WEST $x] [list SOUTH $y] [list EAST [expr {$side_length - $x}]] \
        [list NORTH [expr {$side_length - $y}]]]
    set side [lindex [lsort -real -index 1 $edges] 0 0]

    # Count positions counter-clockwise
    set position [dict get {WEST 0 SOUTH 1 EAST 2 NORTH 3} $side]
    set along [dict get [list WEST [expr {-$y}] SOUTH $x EAST $y NORTH [expr {-$x}]] $side]
    lappend pads [list $position $along $name [[$inst getMaster] getName] [$net getName] $side $x $y $bond_x $bond_y]
}
set pads [lsort -real -index 1 $pads]
set pads [lsort -integer -index 0 $pads]
puts "padlist: [llength $pads] pads"

# Plan the leads
# Leads run counter-clockwise from pin 1 at the top of the west side.
set per_side $::env(CHIP_LEADS_PER_SIDE)
set lead_count [expr {4 * $per_side}]
set lead_sides {WEST SOUTH EAST NORTH}
foreach {side first} $::env(CHIP_LEAD_PLAN) {
    set first_lead($side) $first
}
proc lead_side {lead} {
    upvar per_side per_side lead_sides lead_sides
    return [lindex $lead_sides [expr {($lead - 1) / $per_side}]]
}
proc next_lead {lead steps} {
    upvar lead_count lead_count
    return [expr {($lead - 1 + $steps) % $lead_count + 1}]
}
set rows {}
set side_index {}
foreach pad $pads {
    lassign $pad position along name cell signal side
    dict incr side_index $side
    set lead [next_lead $first_lead($side) [expr {[dict get $side_index $side] - 1}]]
    lappend rows [list $lead {*}[lrange $pad 2 end]]
}

# Check the plan
set failures {}
set bonded {}
foreach row $rows {
    lassign $row lead name cell signal side
    if {$lead in $bonded} {
        lappend failures "lead $lead bonds twice"
    }
    lappend bonded $lead

    # Allow corner leads
    set own [lsearch $lead_sides $side]
    set other [lsearch $lead_sides [lead_side $lead]]
    if {$own != $other} {
        set low [expr {$own * $per_side + 1}]
        set high [expr {($own + 1) * $per_side}]
        set before [expr {($low - 1 - $lead + $lead_count) % $lead_count}]
        set after [expr {($lead - $high + $lead_count) % $lead_count}]
        if {min($before, $after) > 2} {
            lappend failures "$name on $side bonds to lead $lead on [lead_side $lead]"
        }
    }
}

# Leave one corner lead
set unbonded {}
for {set lead 1} {$lead <= $lead_count} {incr lead} {
    if {$lead ni $bonded} {
        lappend unbonded $lead
    }
}
foreach lead $unbonded {
    set place [expr {($lead - 1) % $per_side}]
    if {$place != 0 && $place != $per_side - 1} {
        lappend failures "unbonded lead $lead is not a corner lead"
    }
}
if {[llength $unbonded] != $lead_count - [llength $rows]} {
    lappend failures "leads [join $unbonded ,] are unbonded"
}

# Check for crossing wires
set first [lindex $rows 0 0]
set last -1
foreach row $rows {
    lassign $row lead name
    set distance [expr {($lead - $first + $lead_count) % $lead_count}]
    if {$distance <= $last} {
        lappend failures "the wire of $name to lead $lead crosses an earlier one"
    }
    set last $distance
}

# Pair the supplies
foreach row $rows {
    lassign $row lead name
    if {[regexp {^u_pad_(io)?vdd_(.*)$} $name -> io suffix]} {
        set partner "u_pad_${io}vss_$suffix"
        set index [lsearch -index 1 $rows $partner]
        if {$index < 0} {
            lappend failures "$name has no $partner"
            continue
        }
        set partner_lead [lindex $rows $index 0]
        set here [lsearch -index 1 $rows $name]
        if {abs($index - $here) != 1 || min(($lead - $partner_lead + $lead_count) % $lead_count,
                ($partner_lead - $lead + $lead_count) % $lead_count) != 1} {
            lappend failures "$name and $partner are not side by side"
        }
    }
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "padlist: FAIL $failure"
    }
    error "padlist: the lead plan fails [llength $failures] rules"
}
puts "padlist: [llength $rows] pads on leads, unbonded [join $unbonded ,], no crossing wires, pairs side by side"

# Write the CSV
# lsort is stable, so each side stays in ring order.
set rows [lsort -integer -index 0 $rows]
set header {lead pad cell signal side pad_x_um pad_y_um bond_x_um bond_y_um}
set csv [open $csv_file w]
puts $csv "# Generated by scripts/padlist.tcl from $chip_dir/$stage.odb; do not edit."
puts $csv [join $header ,]
foreach row $rows {
    lassign $row lead name cell signal side x y bond_x bond_y
    puts $csv [join [list $lead $name $cell $signal $side [format %.2f $x] [format %.2f $y] \
        [format %.2f $bond_x] [format %.2f $bond_y]] ,]
}
close $csv

# Write the table
set rst [open $rst_file w]
puts $rst ".. Generated by scripts/padlist.tcl from $chip_dir/$stage.odb; do not edit."
puts $rst ""
set title [expr {[info exists ::env(PADLIST_TITLE)] ? $::env(PADLIST_TITLE) : "Pad list"}]
puts $rst $title
puts $rst [string repeat = [string length $title]]
puts $rst ""
puts $rst "The chip has [llength $rows] pads on a [format %.0f $side_length] um square die in a\
QFN[expr {$lead_count}] package with $per_side leads a side. Lead 1 is at the top of\
the west side and leads count counter-clockwise. Lead [join $unbonded {, }] is not bonded.\
Centres are in um from the die's lower-left corner. The same table stands in [file tail $csv_file]."
puts $rst ""
puts $rst ".. csv-table::"
puts $rst "   :header: Lead, Pad, Cell, Signal, Side, Pad x, Pad y, Bond x, Bond y"
puts $rst "   :widths: 5, 18, 18, 10, 7, 8, 8, 8, 8"
puts $rst ""
foreach row $rows {
    lassign $row lead name cell signal side x y bond_x bond_y
    puts $rst "   $lead, $name, $cell, \"$signal\", [string totitle $side], [format %.2f $x], [format %.2f $y],\
 [format %.2f $bond_x], [format %.2f $bond_y]"
}
close $rst
puts "padlist: written $rst_file and $csv_file"
