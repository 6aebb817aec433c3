# Chip floorplan and pad ring

set stage_input netlist
source flow/chip/open.tcl

# Measure core and pads
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "floorplan: no view of $name"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
set core [$block findInst u_core]
if {$core eq "NULL"} {
    error "floorplan: the chip has no u_core"
}
lassign [master_size [[$core getMaster] getName]] core_w core_h
lassign [master_size sg13g2_IOPadIn] pad_width pad_length
lassign [master_size $::env(CHIP_BOND_PAD)] bond_size
set seal_offset $::env(CHIP_SEAL_OFFSET)
puts [format "floorplan: core %.2f x %.2f um, pad %.0f x %.0f um, bond pad %.0f um" \
    $core_w $core_h $pad_width $pad_length $bond_size]

# Size the die
# Grow the die until the core's origin lies on both the Metal and TopMetal1
# pitches, so that its tracks run on without a step.
set ring_zone [expr {$::env(CHIP_RING_PAD_GAP) + 2 * $::env(CHIP_RING_WIDTH) \
    + $::env(CHIP_RING_SPACING) + $::env(CHIP_RING_CORE_OFFSET)}]
set pad_depth [expr {$seal_offset + $bond_size + $pad_length}]
set inner [expr {$pad_depth + $ring_zone}]
set channel $::env(CHIP_CHANNEL)
set margin [expr {$inner + $channel}]
set step $::env(CHIP_DIE_STEP)
set grid_x $::env(CHIP_CORE_GRID_X)
set grid_y $::env(CHIP_CORE_GRID_Y)
proc core_origin {side size grid low_margin} {
    set low [expr {$low_margin}]
    set high [expr {$side - $low_margin - $size}]
    set origin [expr {round(($side - $size) / 2 / $grid) * $grid}]
    foreach candidate [list $origin [expr {$origin - $grid}] [expr {$origin + $grid}]] {
        if {$candidate >= $low - 1e-6 && $candidate <= $high + 1e-6} {
            return $candidate
        }
    }
    return ""
}
set side [expr {ceil((max($core_w, $core_h) + 2 * $margin) / $step) * $step}]
while {[set core_x [core_origin $side $core_w $grid_x $margin]] eq "" ||
       [set core_y [core_origin $side $core_h $grid_y $margin]] eq ""} {
    set side [expr {$side + $step}]
}
set row_start $pad_depth
set row_length [expr {$side - 2 * $row_start}]
puts [format "floorplan: margin %.1f um = pad ring %.1f + supply ring %.1f + channel %.1f" \
    $margin $pad_depth $ring_zone $channel]
puts [format "floorplan: die %.1f um square, pad rows %.1f um long" $side $row_length]

# Set the outline
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $side $side] \
    -core_area [list $inner $inner [expr {$side - $inner}] [expr {$side - $inner}]]

# Match the core's tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(CHIP_MIN_ROUTING_LAYER)-$::env(CHIP_MAX_ROUTING_LAYER)

# Make the pad rows
make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset [expr {$seal_offset + $bond_size}]

# List each side's pads
set side_pads(WEST) {
    u_pad_lk0_d5 u_pad_lk0_d4 u_pad_lk0_d3 u_pad_lk0_clk u_pad_lk0_frame
    u_pad_lk0_d2 u_pad_lk0_d1 u_pad_lk0_d0
    u_pad_lk1_d5 u_pad_lk1_d4 u_pad_lk1_d3 u_pad_lk1_clk u_pad_lk1_frame
    u_pad_lk1_d2 u_pad_lk1_d1 u_pad_lk1_d0
}
set side_pads(SOUTH) {
    u_pad_core_clk u_pad_rst_n u_pad_test_mode u_pad_scan_en
    u_pad_ring_clk u_pad_ring_in u_pad_ring_load u_pad_ring_out
    u_pad_vdd_s0 u_pad_vss_s0 u_pad_iovdd_s0 u_pad_iovss_s0
}
set side_pads(EAST) {
    u_pad_out_d0 u_pad_out_d1 u_pad_out_d2 u_pad_out_d3 u_pad_out_d4 u_pad_out_d5
    u_pad_out_frame u_pad_iovdd_e0 u_pad_iovss_e0 u_pad_host_clk u_pad_out_clk
    u_pad_out_d6 u_pad_out_d7 u_pad_out_d8 u_pad_out_d9 u_pad_out_d10 u_pad_out_d11
}
set side_pads(NORTH) {
    u_pad_iovss_n1 u_pad_iovdd_n1 u_pad_iovss_n0 u_pad_iovdd_n0
    u_pad_vss_n2 u_pad_vdd_n2 u_pad_vss_n1 u_pad_vdd_n1 u_pad_vss_n0 u_pad_vdd_n0
}

# Check each pad once
set listed {}
foreach row {WEST SOUTH EAST NORTH} {
    lappend listed {*}$side_pads($row)
}
set pads {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pads [$inst getName]
    }
}
if {[lsort $listed] ne [lsort $pads] || [llength [lsort -unique $listed]] != [llength $listed]} {
    error "floorplan: the side lists do not hold the [llength $pads] pads once each"
}
puts "floorplan: [llength $pads] pads, W [llength $side_pads(WEST)], S [llength $side_pads(SOUTH)],\
 E [llength $side_pads(EAST)], N [llength $side_pads(NORTH)]"

# Place the pads
# Spread the pads on whole-micron slots, so that a filler stands between any
# two.
foreach row {WEST SOUTH EAST NORTH} {
    set names $side_pads($row)
    set count [llength $names]
    set slot [expr {floor($row_length / $count)}]
    if {$slot < $pad_width + 1} {
        error "floorplan: $count pads do not fit the [format %.1f $row_length] um $row row"
    }
    set first [expr {$row_start + floor(($row_length - $count * $slot) / 2) + floor(($slot - $pad_width) / 2)}]
    set index 0
    foreach name $names {
        set position [expr {$row in {WEST NORTH} ? $first + ($count - 1 - $index) * $slot : $first + $index * $slot}]
        place_pad -row IO_$row -location $position $name
        incr index
    }
    puts [format "floorplan: %-5s %2d pads on a %.0f um slot" $row $count $slot]
}

# Fill the ring
place_corners sg13g2_Corner
foreach row {NORTH SOUTH EAST WEST} {
    place_io_fill -row IO_$row {*}$::env(CHIP_IO_FILLERS)
}
global_connect
connect_by_abutment
place_bondpad -bond $::env(CHIP_BOND_PAD) u_pad_* -offset [list [expr {($pad_width - $bond_size) / 2}] [expr {-$bond_size}]]
remove_io_rows

# Put signal ports on TopMetal1
# TopMetal2 is kept for the supply, so signals use the bond pad's TopMetal1.
set port_layer [$tech findLayer $::env(CHIP_MAX_ROUTING_LAYER)]
set moved 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$port getBPins] {
        set boxes {}
        foreach box [$pin getBoxes] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set status [$pin getPlacementStatus]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $port]
        foreach box $boxes {
            odb::dbBox_create $pin $port_layer {*}$box
        }
        $pin setPlacementStatus $status
        incr moved
    }
}
puts "floorplan: $moved signal ports on [$port_layer getName] of their bond pads"

# Place the core
place_macro -macro_name u_core -location [list $core_x $core_y] -orientation R0 -exact
$core setPlacementStatus FIRM
puts [format "floorplan: u_core at %.2f %.2f, channel W %.1f E %.1f S %.1f N %.1f um" $core_x $core_y \
    [expr {$core_x - $inner}] [expr {$side - $inner - $core_x - $core_w}] \
    [expr {$core_y - $inner}] [expr {$side - $inner - $core_y - $core_h}]]

# Cut rows round the core
cut_rows -halo_width_x $::env(CHIP_CORE_HALO) -halo_width_y $::env(CHIP_CORE_HALO)

# Check the pad ring
# Some supply pads break the kit's rules next to a neighbour without a filler,
# so no two pads may abut.
set by_row {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad]} {
        continue
    }
    if {![$inst isPlaced]} {
        error "floorplan: pad [$inst getName] is not placed"
    }
}
foreach row {WEST SOUTH EAST NORTH} {
    set spans {}
    foreach name $side_pads($row) {
        set box [[$block findInst $name] getBBox]
        if {$row in {WEST EAST}} {
            lappend spans [list [$box yMin] [$box yMax] $name]
        } else {
            lappend spans [list [$box xMin] [$box xMax] $name]
        }
    }
    set spans [lsort -integer -index 0 $spans]
    for {set index 1} {$index < [llength $spans]} {incr index} {
        lassign [lindex $spans [expr {$index - 1}]] low high name
        lassign [lindex $spans $index] next_low next_high next_name
        if {$next_low - $high < $dbu} {
            error "floorplan: $name and $next_name have no filler between them"
        }
    }
}
puts "floorplan: pad ring placed with fillers between all pads"

# Save the stage
write_db $chip_dir/floorplan.odb
write_def $chip_dir/floorplan.def
puts "floorplan: written $chip_dir/floorplan.odb"
