# Placement guides

# Measure the floorplan
proc guide_box {insts} {
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    return [list $x0 $y0 $x1 $y1]
}
proc guide_insts {patterns} {
    set insts {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            lappend insts [sta::sta_to_db_inst $cell]
        }
    }
    return $insts
}
set guide_halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set guide_core [$block getCoreArea]
lassign [list [$guide_core xMin] [$guide_core yMin] [$guide_core xMax] [$guide_core yMax]] core_x0 core_y0 core_x1 core_y1
set guide_banks [guide_insts {*/u_bank*/u_mem}]
set guide_slices [guide_insts {*/u_sb*/u_mem}]
if {[llength $guide_banks] != 8 || [llength $guide_slices] != 2} {
    error "guides: found [llength $guide_banks] banks and [llength $guide_slices] slice buffers, expected 8 and 2"
}
lassign [guide_box $guide_banks] array_x0 array_y0 array_x1 array_y1
lassign [guide_box $guide_slices] slice_x0 slice_y0 slice_x1 slice_y1

# Find the spine
set spine_x0 $array_x0
set spine_x1 $array_x1
foreach bank $guide_banks {
    set box [$bank getBBox]
    if {[$box xMax] < ($array_x0 + $array_x1) / 2} {
        set spine_x0 [expr {max($spine_x0, [$box xMax])}]
    } else {
        set spine_x1 [expr {min($spine_x1, [$box xMin])}]
    }
}
set spine_centre [expr {($spine_x0 + $spine_x1) / 2}]

# Bound the logic band
set band_y0 [expr {$slice_y1 + $guide_halo}]
set band_y1 [expr {$array_y0 - $guide_halo}]
puts [format "guides: band %.2f to %.2f um, spine %.2f to %.2f um" \
    [expr {double($band_y0) / $dbu}] [expr {double($band_y1) / $dbu}] \
    [expr {double($spine_x0) / $dbu}] [expr {double($spine_x1) / $dbu}]]

# Make a guide
# Global placement keeps every other cell out of a region, so each box is sized
# to its unit.
proc make_guide {name box insts} {
    global block dbu
    if {[llength $insts] == 0} {
        error "guides: no cell for the $name guide"
    }
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    foreach inst $insts {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set fill [expr {100.0 * $area / (double($x1 - $x0) * ($y1 - $y0))}]
    puts [format "guides: %-8s %5d cells in (%.0f, %.0f) to (%.0f, %.0f) um, %.0f%% of its box" $name [llength $insts] \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] $fill]
}

# Group the output stage
set output_ports {}
foreach bterm [$block getBTerms] {
    if {[string match out_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
        lappend output_ports $bterm
    }
}
if {[llength $output_ports] != 14} {
    error "guides: found [llength $output_ports] output link ports, expected 14"
}
proc port_driver {bterm} {
    set drivers {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength $drivers] != 1} {
        error "guides: port [$bterm getName] has [llength $drivers] drivers, expected 1"
    }
    return [lindex $drivers 0]
}
set output_insts {}
set pin_y0 $core_y1
set pin_y1 $core_y0
foreach bterm $output_ports {
    set box [$bterm getBBox]
    set pin_y0 [expr {min($pin_y0, [$box yMin])}]
    set pin_y1 [expr {max($pin_y1, [$box yMax])}]
    lappend output_insts [port_driver $bterm]
}
set output_depth [expr {round($::env(OUTPUT_GROUP_DEPTH) * $dbu)}]
set grouped {}
if {"output" in $::env(PLACE_GUIDES)} {
    make_guide output [list [expr {$core_x1 - $output_depth}] [expr {$pin_y0 - $output_depth}] \
        $core_x1 [expr {$pin_y1 + $output_depth}]] $output_insts
    foreach inst $output_insts {
        dict set grouped [$inst getName] 1
    }
}

# Guide the units
# Each box holds its unit's cell area at GUIDE_FILL, so that unguided cells
# still find room.
proc unit_area {patterns} {
    set area 0.0
    foreach inst [guide_insts $patterns] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    return [expr {$area / $::env(GUIDE_FILL)}]
}
set band_h [expr {$band_y1 - $band_y0}]
set west_x1 [expr {$slice_x0 - $guide_halo}]
set east_x0 [expr {$slice_x1 + $guide_halo}]
# Box the reset synchronisers
set links_units {u_lrx0/* u_lrx1/* u_clkrst/u_rst_lk0/* u_clkrst/u_rst_lk1/*}
set framer_units {u_framer/* u_clkrst/u_rst_host/*}
set sort_units {u_sort/* u_clkrst/u_rst_core/* u_clkrst/u_tm_ring/*}
set width [expr {round([unit_area $links_units] / $band_h)}]
set links_box [list $core_x0 $band_y0 [expr {$core_x0 + $width}] $band_y1]
set side [expr {round(sqrt([unit_area {u_merge/*}]))}]
set merge_box [list [expr {$spine_centre - $side / 2}] [expr {$band_y1 - $side}] [expr {$spine_centre + $side / 2}] $band_y1]
set width [expr {round([unit_area {u_hist/*}] / $band_h)}]
set hist_box [list [expr {$spine_centre - $width / 2}] $band_y0 [expr {$spine_centre + $width / 2}] $band_y1]
set width [expr {round([unit_area $framer_units] / $band_h)}]
set framer_box [list [expr {$core_x1 - $width}] $band_y0 $core_x1 $band_y1]
set height [expr {round([unit_area $sort_units] / ($west_x1 - $core_x0))}]
set sort_box [list $core_x0 [expr {max($core_y0, $band_y0 - $height)}] $west_x1 $band_y0]
set height [expr {round([unit_area {u_coinc/*}] / ($core_x1 - $east_x0))}]
set coinc_box [list $east_x0 [expr {max($core_y0, $band_y0 - $height)}] $core_x1 $band_y0]

# Guide the ring's shift path
proc fanin_cells {sinks prefix} {
    set cells {}
    foreach inst $sinks {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach other [[$iterm getNet] getITerms] {
                set driver [$other getInst]
                if {[$other isOutputSignal] && ![[$driver getMaster] isSequential]
                    && [string match $prefix [string map {\\ {}} [$driver getName]]]} {
                    dict set cells [$driver getName] $driver
                }
            }
        }
    }
    return [dict values $cells]
}
set ring_regs [guide_insts {u_ring/shift_register*}]
if {[llength $ring_regs] != 128} {
    error "guides: found [llength $ring_regs] ring shift register cells, expected 128"
}
set ring_insts [concat $ring_regs [fanin_cells $ring_regs {u_ring/_*}] \
    [guide_insts {u_ring/load_toggle* u_ring/capture_pending* u_ring/clear_pending* u_ring/acknowledge*
                  u_ring/u_sync_load/* u_ring/u_sync_ack/* u_ring/u_gate_shift/* u_clkrst/u_rst_ring/*}]]
set ring_area 0.0
foreach inst $ring_insts {
    set master [$inst getMaster]
    set ring_area [expr {$ring_area + double([$master getWidth]) * [$master getHeight]}]
}
set ring_x0 [lindex $links_box 2]
set ring_x1 [lindex $hist_box 0]
if {$ring_x1 - $ring_x0 < 50 * $dbu} {
    error "guides: [expr {($ring_x1 - $ring_x0) / $dbu}] um between the links and the histogram, too narrow for the ring"
}
set height [expr {round($ring_area / $::env(GUIDE_FILL) / ($ring_x1 - $ring_x0))}]
set ring_box [list $ring_x0 $band_y0 $ring_x1 [expr {$band_y0 + $height}]]

# Guide the bus B station
set station_regs [guide_insts {u_banks/rd_data*}]
if {[llength $station_regs] != 49} {
    error "guides: found [llength $station_regs] bus B station registers, expected 49"
}
set station_insts $station_regs
set front $station_regs
for {set level 0} {$level < 4} {incr level} {
    set front [fanin_cells $front {u_banks/_*}]
    set station_insts [concat $station_insts $front]
}
set station_insts [lsort -unique $station_insts]
set station_area 0.0
foreach inst $station_insts {
    set master [$inst getMaster]
    set station_area [expr {$station_area + double([$master getWidth]) * [$master getHeight]}]
}
set station_x0 [expr {$spine_x0 + $guide_halo}]
set station_x1 [expr {$spine_x1 - $guide_halo}]
set height [expr {round($station_area / $::env(GUIDE_FILL) / ($station_x1 - $station_x0))}]
set station_box [list $station_x0 $band_y1 $station_x1 [expr {$band_y1 + $height}]]

# List the ring and station first, so that their members are not taken by a
# wider unit.
set guides [list \
    ring    $ring_box    $ring_insts \
    station $station_box $station_insts \
    links   $links_box   $links_units \
    merge   $merge_box   {u_merge/*} \
    hist    $hist_box    {u_hist/*} \
    sort    $sort_box    $sort_units \
    framer  $framer_box  $framer_units \
    coinc   $coinc_box   {u_coinc/*} \
]
set guide_names output
foreach {name box patterns} $guides {
    lappend guide_names $name
}
foreach name $::env(PLACE_GUIDES) {
    if {$name ni $guide_names} {
        error "guides: no guide named $name"
    }
}
foreach {name box patterns} $guides {
    if {$name ni $::env(PLACE_GUIDES)} {
        continue
    }
    set insts {}
    if {$name in {ring station}} {
        set members $patterns
    } else {
        set members [guide_insts $patterns]
    }
    foreach inst $members {
        if {![dict exists $grouped [$inst getName]] && ![[$inst getMaster] isBlock]} {
            lappend insts $inst
            dict set grouped [$inst getName] 1
        }
    }
    make_guide $name $box $insts
}

# Release the guides
# The legaliser would bar port buffers, repair buffers and the tree from the
# boxes.
proc release_guides {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
    puts "guides: released"
}

# Align the output stage
proc driving_chain {bterm} {
    set inst [port_driver $bterm]
    set chain [list $inst]
    while {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        set drivers {}
        foreach iterm [[[lindex $inputs 0] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        if {[llength $drivers] != 1} {
            error "guides: no single driver behind [$inst getName]"
        }
        set inst [lindex $drivers 0]
        lappend chain $inst
    }
    return $chain
}
proc align_output_stage {} {
    global block dbu core_x1 core_y0 output_ports
    set site [[lindex [$block getRows] 0] getSite]
    set site_w [$site getWidth]
    set row_h [$site getHeight]
    set moved 0.0
    foreach bterm $output_ports {
        set box [$bterm getBBox]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set y [expr {$core_y0 + ($pin_y - $core_y0) / $row_h * $row_h}]
        set x [expr {$core_x1 - [[[ord::get_db] findMaster $::env(SCAN_MUX_CELL)] getWidth] - $site_w}]
        set chain [driving_chain $bterm]
        foreach inst $chain {
            set x [expr {($x - [[$inst getMaster] getWidth]) / $site_w * $site_w}]
            lassign [$inst getLocation] old_x old_y
            set moved [expr {max($moved, abs($x - $old_x) + abs($y - $old_y))}]
            $inst setLocation $x $y
        }
        set last [lindex $chain end]
        if {![[$last getMaster] isSequential] && [$bterm getName] ne "out_clk"} {
            error "guides: [$bterm getName] is driven by [$last getName], not by a register"
        }
    }
    puts [format "guides: output stage set beside its pins, farthest move %.1f um" [expr {double($moved) / $dbu}]]
}

# Keep the output port buffers
# Hold repair would otherwise turn each into a delay cell on the pad wire, so
# hold delay goes in front of a fixed buffer.
proc keep_output_drivers {} {
    global output_ports
    set master [[ord::get_db] findMaster $::env(OUTPUT_PORT_BUFFER)]
    if {$master eq "NULL"} {
        error "guides: no cell $::env(OUTPUT_PORT_BUFFER)"
    }
    foreach bterm $output_ports {
        set inst [port_driver $bterm]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            error "guides: [$bterm getName] is driven by [$inst getName], not by a port buffer"
        }
        $inst swapMaster $master
        $inst setDoNotTouch 1
        [$bterm getNet] setDoNotTouch 1
    }
    puts "guides: [llength $output_ports] output port buffers kept as $::env(OUTPUT_PORT_BUFFER)"
}

# Split the reset trunk
# Give each synchroniser its own buffered branch, so that hold delay for one
# removal check does not eat every branch's 7.51 ns assertion bound.
proc split_reset_trunk {} {
    global block
    set master [[ord::get_db] findMaster $::env(RESET_SPLIT_BUFFER)]
    if {$master eq "NULL"} {
        error "guides: no cell $::env(RESET_SPLIT_BUFFER)"
    }
    set port_net [[$block findBTerm rst_n] getNet]
    # Collect the synchroniser loads
    set branches {}
    set tree {}
    set front [list $port_net 0]
    while {[llength $front] > 0} {
        set next {}
        foreach {net parity} $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set cell [[$inst getMaster] getName]
                set name [string map {\\ {}} [$inst getName]]
                if {[regexp {^sg13g2_(buf|inv)_} $cell -> kind]} {
                    lappend tree $inst
                    set out {}
                    foreach other [$inst getITerms] {
                        if {[$other isOutputSignal]} {
                            set out [$other getNet]
                        }
                    }
                    lappend next $out [expr {$kind eq "inv" ? 1 - $parity : $parity}]
                } elseif {[regexp {^u_clkrst/(u_rst_[a-z0-9]+)/} $name -> sync] && $parity == 0} {
                    dict lappend branches $sync $iterm
                } else {
                    error "guides: rst_n reaches $name/[[$iterm getMTerm] getName] in polarity $parity, outside the reset synchronisers"
                }
            }
        }
        set front $next
    }
    if {[dict size $branches] != 5} {
        error "guides: rst_n feeds [dict size $branches] synchronisers, expected 5"
    }
    # Replace that tree
    foreach inst $tree {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
    puts "guides: rst_n tree of [llength $tree] buffers and inverters from synthesis removed"
    set splits {}
    dict for {sync iterms} $branches {
        set inst [odb::dbInst_create $block $master "rst_split_$sync"]
        set net [odb::dbNet_create $block "rst_n_$sync"]
        [$inst findITerm A] connect $port_net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        [$inst findITerm X] connect $net
        $inst setDoNotTouch 1
        lappend splits $inst
    }
    $port_net setDoNotTouch 1
    puts "guides: rst_n split at its pin into [llength $splits] branches, kept from repair"
    return $splits
}

# Place the split buffers
# The kept port net stays short only if they stand in the pin's row.
proc place_reset_split {splits} {
    global block dbu core_y0
    set site [[lindex [$block getRows] 0] getSite]
    set site_w [$site getWidth]
    set box [[$block findBTerm rst_n] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set total 0
    foreach inst $splits {
        incr total [[$inst getMaster] getWidth]
    }
    set x [expr {($x - $total / 2) / $site_w * $site_w}]
    foreach inst $splits {
        $inst setLocation $x $core_y0
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    puts [format "guides: rst_n split buffers set in the pin's row at x %.1f um" [expr {double([$box xMin]) / $dbu}]]
}
