# Scan stitch by location

set chain_count $::env(SCAN_CHAINS)
set lockup_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
set mux_master [[ord::get_db] findMaster $::env(SCAN_MUX_CELL)]
set tie_master [[ord::get_db] findMaster $::env(SCAN_TIE_CELL)]
set scan_enable [$block findNet scan_en]

# Find a flop's clock root
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            error "scan: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *slgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match *buf* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [$inst getName]
        }
    }
}

# Collect scan flops by domain
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    set rank 3
    foreach key {lk0 lk1 ring core host} order {0 1 2 3 4} {
        if {[string match *$key* $root]} {
            set rank $order
        }
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $root $rank $x $y]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "scan: only $flop_count scan flops"
}
set domains {}
foreach flop $flops {
    dict incr domains [lindex $flop 1]
}
dict for {root count} $domains {
    puts "scan: domain $root, $count flops"
}

# Cut the die into bands
set flops [lsort -real -decreasing -index 4 $flops]
set per_chain [expr {double($flop_count) / $chain_count}]
set column_width [expr {40 * $dbu}]
for {set band 0} {$band < $chain_count} {incr band} {
    set chain [expr {$chain_count - 1 - $band}]
    set first [expr {round($band * $per_chain)}]
    set last [expr {round(($band + 1) * $per_chain) - 1}]

    # Order by domain and column
    set keyed {}
    foreach flop [lrange $flops $first $last] {
        lassign $flop inst root rank x y
        set column [expr {$x / $column_width}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $rank $root $column $along $flop]
    }
    set keyed [lsort -integer -index 3 $keyed]
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set chains($chain) {}
    foreach entry $keyed {
        lappend chains($chain) [lindex $entry 4]
    }
}

# Avoid the entry's clock
# The func bound on an entry and its hold exception must join two clocks, so a
# chain never starts in its pin's own link domain.
proc own_link {chain} {
    return [expr {$chain < 6 ? "lk0" : "lk1"}]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order $chains($chain)
    set own [own_link $chain]
    if {![string match *$own* [lindex $order 0 1]]} {
        continue
    }
    set split 0
    while {$split < [llength $order] && [lindex $order $split 1] eq [lindex $order 0 1]} {
        incr split
    }
    if {$split == [llength $order]} {
        error "scan: chain $chain holds only its entry pin's domain [lindex $order 0 1]"
    }
    set next $split
    while {$next < [llength $order] && [lindex $order $next 1] eq [lindex $order $split 1]} {
        incr next
    }
    set chains($chain) [concat [lrange $order $split [expr {$next - 1}]] \
        [lrange $order 0 [expr {$split - 1}]] [lrange $order $next end]]
    puts "scan: chain $chain begins in [lindex $order $split 1], not in its entry pin's domain [lindex $order 0 1]"
}

# Move first stages inward
# A synchroniser's first stage must feed only its second stage and its own
# domain's flops, never a lockup latch or scan-out mux.
proc first_stage {flop} {
    return [string match *stage1* [[lindex $flop 0] getName]]
}
set homeless {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set kept {}
    set run {}
    foreach flop [concat $chains($chain) [list {"" ""}]] {
        if {[llength $run] && [lindex $flop 1] ne [lindex $run 0 1]} {
            set alone 1
            foreach member $run {
                if {![first_stage $member]} {
                    set alone 0
                }
            }
            if {$alone} {
                lappend homeless {*}$run
            } else {
                lappend kept {*}$run
            }
            set run {}
        }
        lappend run $flop
    }
    set chains($chain) $kept
}
foreach flop $homeless {
    set placed 0
    for {set chain 0} {$chain < $chain_count && !$placed} {incr chain} {
        set order $chains($chain)
        for {set index 0} {$index < [llength $order]} {incr index} {
            set starts [expr {$index == 0 || [lindex $order [expr {$index - 1}] 1] ne [lindex $order $index 1]}]
            if {$starts && [lindex $order $index 1] eq [lindex $flop 1]} {
                set chains($chain) [linsert $order $index $flop]
                set placed 1
                break
            }
        }
    }
    if {!$placed} {
        error "scan: no run of domain [lindex $flop 1] takes [[lindex $flop 0] getName]"
    }
    puts "scan: [[lindex $flop 0] getName] moved to chain [expr {$chain - 1}]"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order $chains($chain)
    set count [llength $order]
    for {set index 0} {$index < $count} {incr index} {
        set run_ends [expr {$index == $count - 1 || [lindex $order $index 1] ne [lindex $order [expr {$index + 1}] 1]}]
        if {!$run_ends || ![first_stage [lindex $order $index]]} {
            continue
        }
        set other [expr {$index - 1}]
        while {[first_stage [lindex $order $other]]} {
            incr other -1
        }
        set moved [lindex $order $other]
        lset order $other [lindex $order $index]
        lset order $index $moved
    }
    set chains($chain) $order
}

# Check each chain's head
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set head [lindex $chains($chain) 0]
    if {[string match *[own_link $chain]* [lindex $head 1]]} {
        error "scan: chain $chain begins at [[lindex $head 0] getName] in [lindex $head 1], its entry pin's own link domain"
    }
}

# Stitch each chain
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input_port [expr {$chain < 6 ? "lk0_d\[$chain\]" : "lk1_d\[[expr {$chain - 6}]\]"}]
    set output_port "out_d\[$chain\]"
    set previous_net [[$block findBTerm $input_port] getNet]
    set previous_root ""
    set previous_clock ""
    set previous_place {}
    set index 0
    foreach flop $chains($chain) {
        lassign $flop inst root rank x y

        # Add a lockup latch
        # The latch opens while the launching clock is low, so the next domain
        # takes the bit half a cycle late.
        if {$previous_root ne "" && $root ne $previous_root} {
            set name "scan_lockup_${chain}_$index"
            set latch [odb::dbInst_create $block $lockup_master $name]
            set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
            set latch_out [odb::dbNet_create $block "${name}_q"]
            set tie_out [odb::dbNet_create $block "${name}_high"]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect $previous_clock
            [$latch findITerm RESET_B] connect $tie_out
            [$tie findITerm L_HI] connect $tie_out
            [$latch findITerm Q] connect $latch_out
            lassign $previous_place px py
            $latch setLocation [expr {($px + $x) / 2}] [expr {($py + $y) / 2}]
            $latch setPlacementStatus PLACED
            $tie setLocation [expr {($px + $x) / 2}] [expr {($py + $y) / 2}]
            $tie setPlacementStatus PLACED
            set previous_net $latch_out
            incr lockups
        }

        # Chain the flop
        set scan_in [$inst findITerm SCD]
        $scan_in disconnect
        $scan_in connect $previous_net
        set previous_net [[$inst findITerm Q] getNet]
        set previous_root $root
        set previous_clock [[$inst findITerm CLK] getNet]
        set previous_place [list $x $y]
        incr index
    }

    # Add the scan-out mux
    set port [$block findBTerm $output_port]
    set port_net [$port getNet]
    set function_net [odb::dbNet_create $block "scan_function_$chain"]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $function_net
    }
    set mux [odb::dbInst_create $block $mux_master "scan_out_mux_$chain"]
    [$mux findITerm A0] connect $function_net
    [$mux findITerm A1] connect $previous_net
    [$mux findITerm S] connect $scan_enable
    [$mux findITerm X] connect $port_net
    set pin_box [$port getBBox]
    set pin_x [expr {[$pin_box xMin] - 20 * $dbu}]
    $mux setLocation [expr {min($pin_x, [[$block getCoreArea] xMax] - [[$mux getMaster] getWidth])}] [$pin_box yMin]
    $mux setPlacementStatus PLACED

    set tail [lindex $chains($chain) end 0]
    puts "scan: chain $chain from $input_port to $output_port, [llength $chains($chain)] flops, ends at [$tail getName]"
}
puts "scan: $chain_count chains stitched, $lockups lockup latches"

# Join the new supplies
global_connect
