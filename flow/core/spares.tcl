# Spare cells

set spare_cells_per_cluster 2000
set spare_cells_min 250
set spare_reach 400
set spare_mix {
    sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 1 sg13g2_or2_1 1
    sg13g2_xnor2_1 1 sg13g2_a22oi_1 1 sg13g2_mux2_1 1 sg13g2_buf_2 1 sg13g2_sdfrbpq_1 2
}
set spare_flop sg13g2_sdfrbpq_1
set spare_tie_fanout 8
set tie_low_master [[ord::get_db] findMaster sg13g2_tielo]
set tie_high_master [[ord::get_db] findMaster sg13g2_tiehi]

# Find the units
set units {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_tie* [$master getName]] ||
        ![regexp {^(u_[a-z0-9_]+)\\?/} [$inst getName] -> unit]} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend units $unit [list $inst $x $y]
}
if {[dict size $units] == 0} {
    error "spares: no unit found"
}

# Find a clock root net
proc spare_clock_root {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return $net
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            error "spares: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *slgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match *buf* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return $net
        }
    }
}

# Tie an input pin
proc spare_tie {cluster level iterm} {
    upvar ::spare_ties ties
    set key $cluster/$level
    if {![info exists ties($key)] || [lindex $ties($key) 1] >= $::spare_tie_fanout} {
        set index [expr {[info exists ties($key)] ? [lindex $ties($key) 2] + 1 : 0}]
        set master [expr {$level eq "low" ? $::tie_low_master : $::tie_high_master}]
        set tie [odb::dbInst_create $::block $master "${cluster}_tie_${level}_$index"]
        set net [odb::dbNet_create $::block "${cluster}_${level}_$index"]
        [$tie findITerm [expr {$level eq "low" ? "L_LO" : "L_HI"}]] connect $net
        $tie setDoNotTouch 1
        lassign $::spare_place x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend ::spare_insts $tie
        set ties($key) [list $net 0 $index]
    }
    lassign $ties($key) net count index
    $iterm connect $net
    set ties($key) [list $net [expr {$count + 1}] $index]
}

# Cluster a unit's cells
proc spare_median {cells} {
    set middle [expr {[llength $cells] / 2}]
    return [list [lindex [lsort -integer [lmap cell $cells {lindex $cell 1}]] $middle] \
                 [lindex [lsort -integer [lmap cell $cells {lindex $cell 2}]] $middle]]
}
proc spare_groups {cells k} {
    set centres [list [spare_median $cells]]
    while {[llength $centres] < $k} {
        set farthest ""
        set far -1
        foreach cell $cells {
            lassign $cell inst x y
            set near ""
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$near eq "" || $distance < $near} {
                    set near $distance
                }
            }
            if {$near > $far} {
                set far $near
                set farthest [list $x $y]
            }
        }
        lappend centres $farthest
    }
    for {set round 0} {$round < 8} {incr round} {
        array unset members
        set reach 0
        foreach cell $cells {
            lassign $cell inst x y
            set near ""
            set index 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$near eq "" || $distance < $near} {
                    set near $distance
                    set nearest $index
                }
                incr index
            }
            lappend members($nearest) $cell
            set reach [expr {max($reach, $near)}]
        }
        set groups {}
        foreach index [lsort -integer [array names members]] {
            lappend groups $members($index)
        }
        set centres [lmap group $groups {spare_median $group}]
    }
    return [list $groups $reach]
}

# Place the clusters
# A unit takes a cluster for each 2,000 cells, and more while a cell lies over
# 400 um from one, up to one for each 250 cells.
set spare_insts {}
set spare_clusters {}
dict for {unit cells} $units {
    set count [llength $cells]
    set clusters [expr {max(1, round(double($count) / $spare_cells_per_cluster))}]
    set most [expr {max($clusters, int(ceil(double($count) / $spare_cells_min)))}]
    while {1} {
        lassign [spare_groups $cells $clusters] runs reach
        if {$reach <= $spare_reach * $dbu || $clusters >= $most} {
            break
        }
        incr clusters
    }
    puts [format "spares: %s, %d cells, %d clusters, reach %.0f um" $unit $count [llength $runs] \
        [expr {double($reach) / $dbu}]]
    set unit_name [regsub {^u_} $unit ""]
    set index -1
    foreach run $runs {
        incr index

        # Take the median cell
        set middle_x [lindex [lsort -integer [lmap cell $run {lindex $cell 1}]] [expr {[llength $run] / 2}]]
        set middle_y [lindex [lsort -integer [lmap cell $run {lindex $cell 2}]] [expr {[llength $run] / 2}]]
        set best ""
        foreach cell $run {
            lassign $cell inst x y
            set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set spare_place [list $x $y]
            }
        }

        # Pick the common clock
        set roots {}
        foreach cell $run {
            set clock [[lindex $cell 0] findITerm CLK]
            if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
                dict incr roots [[spare_clock_root [$clock getNet]] getName]
            }
        }
        if {[dict size $roots] == 0} {
            foreach cell $cells {
                set clock [[lindex $cell 0] findITerm CLK]
                if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
                    dict incr roots [[spare_clock_root [$clock getNet]] getName]
                }
            }
        }
        if {[dict size $roots] == 0} {
            error "spares: $unit has no clocked cell"
        }
        set clock_net [$block findNet [lindex [lsort -integer -decreasing -stride 2 -index 1 $roots] 0]]

        # Create the cluster
        set cluster "spare_${unit_name}_$index"
        set made 0
        foreach {master_name number} $spare_mix {
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no cell $master_name"
            }
            for {set copy 0} {$copy < $number} {incr copy} {
                set inst [odb::dbInst_create $block $master "${cluster}_[regsub {^sg13g2_} $master_name ""]_$copy"]
                lassign $spare_place x y
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                lappend spare_insts $inst
                incr made

                # Tie the inputs
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                        continue
                    }
                    set pin [$mterm getName]
                    if {$pin eq "CLK"} {
                        $iterm connect $clock_net
                    } elseif {$pin eq "RESET_B"} {
                        spare_tie $cluster high $iterm
                    } else {
                        spare_tie $cluster low $iterm
                    }
                }

                # Keep the gates
                # Leave the flops free, because the tree builder must reconnect
                # their clock pins.
                if {$master_name ne $spare_flop} {
                    $inst setDoNotTouch 1
                }
            }
        }
        lappend spare_clusters [list $cluster $unit $spare_place [$clock_net getName]]
        puts [format "spares: %s at (%.1f, %.1f) um, %d cells, flops on %s" $cluster \
            [expr {double([lindex $spare_place 0]) / $dbu}] [expr {double([lindex $spare_place 1]) / $dbu}] \
            $made [$clock_net getName]]
    }
}

# Keep the tie nets
# Mark them last, because a dont_touch net takes no new connection.
foreach key [array names spare_ties] {
    [lindex $spare_ties($key) 0] setDoNotTouch 1
}

# Count the set
set spare_area 0.0
set spare_count 0
set tie_count 0
foreach inst $spare_insts {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[string match *_tie_* [$inst getName]]} {
        incr tie_count
    } else {
        incr spare_count
    }
}
puts [format "spares: %d clusters, %d spare cells and %d tie cells, %.1f um2" \
    [llength $spare_clusters] $spare_count $tie_count $spare_area]

# Join the new supplies
global_connect
