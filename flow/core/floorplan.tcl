# Core floorplan

set stage_input netlist
source flow/core/open.tcl

# Measure cells and macros
# Count each flop with its scan twin's area, because it becomes the twin before
# placement.
foreach pair $::env(SCAN_FLOP_MAP) {
    lassign [split $pair :] plain twin
    set twin_master($plain) [[ord::get_db] findMaster $twin]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[info exists twin_master([$master getName])]} {
        set master $twin_master([$master getName])
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core
# The side is sqrt((cells + macros) / utilisation), 1,659.8 um at NBINS 36 and
# 56%. The macro plan sets a floor.
set bank_master [[ord::get_db] findMaster $::env(BANK_MACRO)]
set slice_master [[ord::get_db] findMaster $::env(SLICE_MACRO)]
set bank_w [expr {double([$bank_master getWidth]) / $dbu}]
set bank_h [expr {double([$bank_master getHeight]) / $dbu}]
set slice_w [expr {double([$slice_master getWidth]) / $dbu}]
set slice_h [expr {double([$slice_master getHeight]) / $dbu}]
set channel $::env(BANK_CHANNEL)
set spine $::env(BANK_SPINE)
set back_gap $::env(BANK_BACK_GAP)
set slice_channel $::env(SLICE_CHANNEL)
set halo $::env(MACRO_HALO)
set array_w [expr {2 * $bank_w + $spine}]
set array_h [expr {4 * $bank_h + 2 * $channel + $back_gap}]
set band_h [expr {2 * $slice_h + $slice_channel}]
set utilisation [expr {$::env(CORE_UTILISATION) / 100.0}]
set side_from_area [expr {sqrt(($cell_area + $macro_area) / $utilisation)}]
set side_from_macros [expr {max($array_w + 2 * $halo, $array_h + $band_h + 300.0)}]
if {$::env(CORE_SIDE) ne ""} {
    set side $::env(CORE_SIDE)
} else {
    set side [expr {max($side_from_area, $side_from_macros)}]
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: side %.1f um from area at %d%%, %.1f um from the macro plan, %.1f um taken" \
    $side_from_area $::env(CORE_UTILISATION) $side_from_macros $side]

# Snap the core to rows
set site_w 0.48
set row_h 3.78
set core_w [expr {ceil($side / $site_w) * $site_w}]
set core_h [expr {ceil($side / $row_h) * $row_h}]
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set die_w [expr {$core_w + 2 * $margin_x}]
set die_h [expr {$core_h + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, utilisation %.1f%%" \
    $core_w $core_h $die_w $die_h [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]

# Make tracks on sites
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place the bank array
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_w}]
set core_y1 [expr {$margin_y + $core_h}]
set array_x [expr {$core_x0 + round(($core_w - $array_w) / 2 / $site_w) * $site_w}]
set column_x [list $array_x [expr {$array_x + round(($bank_w + $spine) / $site_w) * $site_w}]]
set row_y [list [expr {$core_y1 - $bank_h}]]
lappend row_y [expr {[lindex $row_y 0] - $channel - $bank_h}]
lappend row_y [expr {[lindex $row_y 1] - $back_gap - $bank_h}]
lappend row_y [expr {[lindex $row_y 2] - $channel - $bank_h}]
set row_orient {R0 MX R0 MX}
set banks [get_cells */u_bank*/u_mem]
if {[llength $banks] != 8} {
    error "floorplan: found [llength $banks] bank macros, expected 8"
}
foreach bank $banks {
    set name [get_full_name $bank]
    regexp {u_bank([0-9])} $name -> number
    set row [expr {$number / 2}]
    set column [expr {$number % 2}]
    place_macro -macro_name $name -exact \
        -location [list [lindex $column_x $column] [format %.3f [lindex $row_y $row]]] \
        -orientation [lindex $row_orient $row]
}

# Place the slice-buffer pair
set slice_x [expr {$core_x0 + round(($core_w - $slice_w) / 2 / $site_w) * $site_w}]
set slice_y(1) $core_y0
set slice_y(0) [expr {$core_y0 + $slice_h + $slice_channel}]
set slice_orient(0) R0
set slice_orient(1) MX
set slices [get_cells */u_sb*/u_mem]
if {[llength $slices] != 2} {
    error "floorplan: found [llength $slices] slice-buffer macros, expected 2"
}
foreach slice $slices {
    set name [get_full_name $slice]
    regexp {u_sb([0-9])} $name -> number
    place_macro -macro_name $name -exact \
        -location [list $slice_x [format %.3f $slice_y($number)]] \
        -orientation $slice_orient($number)
}

# Fix and report the macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "floorplan: %-24s %-3s %8.2f %8.2f %8.2f %8.2f" [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}

# Cut rows round the macros
cut_rows -halo_width_x $halo -halo_width_y $halo

# Place the pins
# List each side in the pad ring's counter-clockwise order, with each link clock
# mid-link.
set west_pins {
    lk0_d[5] lk0_d[4] lk0_d[3] lk0_clk lk0_frame lk0_d[2] lk0_d[1] lk0_d[0]
    lk1_d[5] lk1_d[4] lk1_d[3] lk1_clk lk1_frame lk1_d[2] lk1_d[1] lk1_d[0]
}
set south_pins {core_clk rst_n test_mode scan_en ring_clk ring_in ring_load ring_out}
set east_pins {
    out_d[0] out_d[1] out_d[2] out_d[3] out_d[4] out_d[5] out_frame host_clk
    out_clk out_d[6] out_d[7] out_d[8] out_d[9] out_d[10] out_d[11]
}

# Centre the side pins
set band_y0 [expr {$core_y0 + $band_h}]
set band_y1 [expr {[lindex $row_y 3]}]
set band_centre [expr {($band_y0 + $band_y1) / 2}]
set pitch $::env(PIN_PITCH_SIDE)
set track_y 0.42
set track_x 0.48
set count [llength $west_pins]
set index 0
foreach pin $west_pins {
    set y [expr {round(($band_centre + (($count - 1) / 2.0 - $index) * $pitch) / $track_y) * $track_y}]
    place_pin -pin_name $pin -layer Metal3 -location [list 0 $y] -force_to_die_boundary
    incr index
}
set count [llength $east_pins]
set index 0
foreach pin $east_pins {
    set y [expr {round(($band_centre + ($index - ($count - 1) / 2.0) * $pitch) / $track_y) * $track_y}]
    place_pin -pin_name $pin -layer Metal3 -location [list $die_w $y] -force_to_die_boundary
    incr index
}
set pitch $::env(PIN_PITCH_SOUTH)
set index 0
foreach pin $south_pins {
    set x [expr {round(($core_x0 + $pitch * ($index + 1.5)) / $track_x) * $track_x}]
    place_pin -pin_name $pin -layer Metal4 -location [list $x 0] -force_to_die_boundary
    incr index
}

# Check every port's pin
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] has no pin"
    }
}

# Save the stage
write_db $core_dir/floorplan.odb
write_def $core_dir/floorplan.def
puts "floorplan: written $core_dir/floorplan.odb"
