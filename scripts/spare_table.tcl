# Spare cell table

# Read the routed core
set core_dir $::env(CORE_DIR)
set out_file $::env(SPARE_TABLE)
set stage [expr {[info exists ::env(SPARE_STAGE)] ? $::env(SPARE_STAGE) : "final"}]
if {![file exists $core_dir/$stage.odb]} {
    error "spare_table: $core_dir/$stage.odb is missing"
}
read_db $core_dir/$stage.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "spare_table: reading $core_dir/$stage.odb"

# Collect the spares and ties
set spares {}
set clusters {}
set problems 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_([a-z0-9]+)_[0-9]+)_(.+)_[0-9]+$} $name -> cluster unit kind]} {
        continue
    }
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
        puts "spare_table: $name is not placed"
        incr problems
    }
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    if {![dict exists $clusters $cluster]} {
        dict set clusters $cluster [dict create unit u_$unit cells 0 ties 0 area 0.0 \
            xmin $x ymin $y xmax $x ymax $y clock "" used 0]
    }
    dict with clusters $cluster {
        set xmin [expr {min($xmin, $x)}]
        set ymin [expr {min($ymin, $y)}]
        set xmax [expr {max($xmax, $x + double([$master getWidth]) / $dbu)}]
        set ymax [expr {max($ymax, $y + double([$master getHeight]) / $dbu)}]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    if {[string match tie_* $kind]} {
        dict with clusters $cluster {incr ties}
        continue
    }

    # Judge the pins
    set state free
    set sequential [$master isSequential]
    if {!$sequential && ![$inst isDoNotTouch]} {
        puts "spare_table: $name is not dont_touch"
        incr problems
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                set state "used ([$net getName])"
            }
            continue
        }
        if {$net eq "NULL"} {
            puts "spare_table: $name/[$mterm getName] is open"
            incr problems
            continue
        }
        if {[$mterm getSigType] eq "CLOCK"} {
            dict set clusters $cluster clock [$net getName]
            continue
        }
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied && $state eq "free"} {
            set state "used ([$mterm getName] on [$net getName])"
        }
    }
    if {$state ne "free"} {
        dict with clusters $cluster {incr used}
    }
    dict with clusters $cluster {incr cells}
    lappend spares [list $cluster [regsub {^sg13g2_} [$master getName] ""] $name $x $y [$inst getOrient] $state]
}
if {[llength $spares] == 0} {
    error "spare_table: $core_dir/$stage.odb holds no spare cell"
}
if {$problems} {
    error "spare_table: $problems spare cells are open, unplaced or not kept"
}

# Find each cluster's clock
proc clock_source {net_name} {
    set net [$::block findNet $net_name]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return $net_name
        }
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net_name
}

# Measure each cluster's reach
# Tie cells are left out.
dict for {cluster info} $clusters {
    dict set clusters $cluster reach 0.0
    dict set clusters $cluster source [clock_source [dict get $info clock]]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(u_[a-z0-9_]+)\\?/} [$inst getName] -> unit] || [$master isBlock] ||
        [string match sg13g2_tie* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest ""
    dict for {cluster info} $clusters {
        if {[dict get $info unit] ne $unit} {
            continue
        }
        dict with info {
            set distance [expr {abs($x - ($xmin + $xmax) / 2) + abs($y - ($ymin + $ymax) / 2)}]
        }
        if {$nearest eq "" || $distance < $best} {
            set nearest $cluster
            set best $distance
        }
    }
    if {$nearest eq ""} {
        puts "spare_table: unit $unit has no cluster"
        incr problems
        continue
    }
    if {$best > [dict get $clusters $nearest reach]} {
        dict set clusters $nearest reach $best
    }
}
if {$problems} {
    error "spare_table: $problems cells of units without a cluster"
}

# Count by type
set types {}
set total_area 0.0
foreach spare $spares {
    dict incr types [lindex $spare 1]
}
dict for {cluster info} $clusters {
    set total_area [expr {$total_area + [dict get $info area]}]
}

# Write the table
set out [open $out_file w]
puts $out ".. Generated by scripts/spare_table.tcl (make core-spare-table) from
   $core_dir/$stage.odb; do not edit.
"
puts $out [format "The core holds %d spare cells in %d clusters, with their tie cells %.1f um2." \
    [llength $spares] [dict size $clusters] $total_area]
puts $out "Places are each cell's lower-left corner in the abstract's coordinates (um). The reach is the
Manhattan distance from a cluster's centre to the farthest cell of its unit, tie cells aside, that has
no nearer cluster.
Each spare flip-flop is clocked from a leaf of the tree of the clock that the last column names, a port
or the test-mode clock mux of that domain."
puts $out ""
puts $out ".. list-table:: Spare clusters
   :header-rows: 1
   :widths: 16 10 28 7 7 7 9 16

   * - Cluster
     - Unit
     - Box x, y (um)
     - Spares
     - Ties
     - Used
     - Reach (um)
     - Flop clock from"
dict for {cluster info} $clusters {
    dict with info {
        puts $out [format "   * - ``%s``\n     - ``%s``\n     - %.2f, %.2f to %.2f, %.2f\n     - %d\n     - %d\n     - %d\n     - %.0f\n     - ``%s``" \
            $cluster $unit $xmin $ymin $xmax $ymax $cells $ties $used $reach [regsub -all {\\} $source ""]]
    }
}
puts $out ""
puts $out ".. list-table:: Spare cells by type
   :header-rows: 1
   :widths: 30 10

   * - Cell
     - Count"
foreach type [lsort [dict keys $types]] {
    puts $out [format "   * - ``sg13g2_%s``\n     - %d" $type [dict get $types $type]]
}
puts $out ""
puts $out ".. list-table:: Spare cells
   :header-rows: 1
   :widths: 34 16 10 10 8 22

   * - Instance
     - Cell
     - x (um)
     - y (um)
     - Orient
     - State"
foreach spare [lsort -index 2 $spares] {
    lassign $spare cluster type name x y orient state
    puts $out [format "   * - ``%s``\n     - ``sg13g2_%s``\n     - %.2f\n     - %.2f\n     - %s\n     - %s" \
        $name $type $x $y $orient $state]
}
close $out
puts [format "spare_table: %d spare cells in %d clusters written to %s" [llength $spares] [dict size $clusters] $out_file]
