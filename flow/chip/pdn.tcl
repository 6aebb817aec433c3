# Chip power grid

set stage_input floorplan
source flow/chip/open.tcl
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the chip grid
set width $::env(CHIP_STRAP_WIDTH)
set pitch $::env(CHIP_STRAP_PITCH)
define_pdn_grid -name chip -voltage_domains CORE
add_pdn_ring -grid chip -layers {TopMetal2 TopMetal1} \
    -widths $::env(CHIP_RING_WIDTH) -spacings $::env(CHIP_RING_SPACING) \
    -core_offsets $::env(CHIP_RING_CORE_OFFSET) -connect_to_pads
add_pdn_stripe -grid chip -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid chip -layer TopMetal1 -width $width -pitch $pitch -offset [expr {$pitch / 4}] \
    -extend_to_core_ring
add_pdn_stripe -grid chip -layer TopMetal2 -width $width -pitch $pitch -offset [expr {$pitch / 4}] \
    -extend_to_core_ring
add_pdn_connect -grid chip -layers {Metal1 TopMetal1}
add_pdn_connect -grid chip -layers {TopMetal1 TopMetal2}

# Connect the core
define_pdn_grid -name core -voltage_domains CORE -macro -instances u_core -grid_over_boundary
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Build the grid
pdngen
puts "pdn: built the chip grid and its core connection"

# Strap the supply pads
# The pads' rails stop 2 um or more short of their inner edge, so the ring's own
# pad connection finds none, and straps are drawn here.
set ring_width [expr {round($::env(CHIP_RING_WIDTH) * $dbu)}]
set strap_pitch [expr {round($::env(CHIP_PAD_STRAP_PITCH) * $dbu)}]
set strap_count $::env(CHIP_PAD_STRAPS)
set ring_layers {TopMetal2 TopMetal1}
set die [$block getDieArea]
set sources {}

proc net_boxes {block layer nets} {
    set boxes {}
    foreach name $nets {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
                }
            }
        }
    }
    return $boxes
}

proc ring_via {block net ring_width} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box getDX] == $ring_width && [$box getDY] == $ring_width} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "TopMetal1"
                    && [[$via getTopLayer] getName] eq "TopMetal2"} {
                    return $via
                }
            }
        }
    }
    error "pdn: $net has no ring via of [expr {$ring_width / 1000.0}] um"
}

proc overlaps {box others clearance} {
    lassign $box x0 y0 x1 y1
    foreach other $others {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 + $clearance && $a0 < $x1 + $clearance && $y0 < $b1 + $clearance && $b0 < $y1 + $clearance} {
            return 1
        }
    }
    return 0
}

set pads 0
set straps 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isPad]} {
        continue
    }
    if {![dict exists $::env(CHIP_SUPPLY_PADS) [[$inst getMaster] getName]]} {
        continue
    }
    set supply [$inst findITerm [dict get $::env(CHIP_SUPPLY_PADS) [[$inst getMaster] getName]]]
    if {[$supply getNet] eq "NULL" || [[$supply getNet] getName] ni {VDD VSS}} {
        error "pdn: [$inst getName]/[[$supply getMTerm] getName] is not on VDD or VSS"
    }
    set net_name [[$supply getNet] getName]
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]

    # Find side and inner edge
    set box [$inst getBBox]
    set gaps [list [list SOUTH [expr {[$box yMin] - [$die yMin]}]] [list NORTH [expr {[$die yMax] - [$box yMax]}]] \
        [list WEST [expr {[$box xMin] - [$die xMin]}]] [list EAST [expr {[$die xMax] - [$box xMax]}]]]
    set side [lindex [lsort -integer -index 1 $gaps] 0 0]
    if {$side ni {SOUTH NORTH}} {
        error "pdn: supply pad [$inst getName] stands on the $side side; straps serve the north and south sides"
    }
    set depth [$box getDY]
    set inner [expr {$side eq "SOUTH" ? [$box yMax] : [$box yMin]}]

    # Find the top ring rail
    set rail ""
    set xf [$inst getTransform]
    foreach layer $ring_layers {
        foreach mpin [[$supply getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne $layer} {
                    continue
                }
                set rect [$geometry getBox]
                $xf apply $rect
                if {abs(($side eq "SOUTH" ? [$rect yMax] : [$rect yMin]) - $inner) < $depth / 2} {
                    set rail [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
        if {$rail ne ""} {
            break
        }
    }
    if {$rail eq ""} {
        error "pdn: [$inst getName] has no $net_name rail on [join $ring_layers { or }]"
    }
    lassign $rail layer rail_x0 rail_y0 rail_x1 rail_y1

    # Find this side's ring wire
    set ring ""
    foreach candidate [net_boxes $block TopMetal2 $net_name] {
        lassign $candidate x0 y0 x1 y1 type
        if {$type eq "RING" && $x0 <= $rail_x0 && $x1 >= $rail_x1 && ($side eq "SOUTH" ? $y0 > $inner : $y1 < $inner)} {
            if {$ring eq "" || ($side eq "SOUTH" ? $y0 < [lindex $ring 1] : $y1 > [lindex $ring 3])} {
                set ring $candidate
            }
        }
    }
    if {$ring eq ""} {
        error "pdn: no $net_name ring wire faces [$inst getName]"
    }
    lassign $ring ring_x0 ring_y0 ring_x1 ring_y1
    set strap_y0 [expr {$side eq "SOUTH" ? $rail_y0 : $ring_y0}]
    set strap_y1 [expr {$side eq "SOUTH" ? $ring_y1 : $rail_y1}]

    # Clear the other net
    set blocked [net_boxes $block $layer $other]
    foreach candidate [net_boxes $block $layer $net_name] {
        if {[lindex $candidate 4] ne "RING"} {
            lappend blocked $candidate
        }
    }
    set clearance [[$tech findLayer $layer] getSpacing]
    set centre [expr {($rail_x0 + $rail_x1) / 2}]

    set placed {}
    set swire [odb::dbSWire_create [$supply getNet] ROUTED]
    set candidates {}
    for {set x0 $rail_x0} {$x0 + $ring_width <= $rail_x1} {incr x0 [expr {round($dbu)}]} {
        lappend candidates [list $x0 [expr {abs($x0 + $ring_width / 2 - $centre)}]]
    }
    foreach candidate [lsort -integer -index 1 $candidates] {
        set x0 [lindex $candidate 0]
        set x1 [expr {$x0 + $ring_width}]
        if {[llength $placed] == $strap_count} {
            break
        }
        if {[overlaps [list $x0 $strap_y0 $x1 $strap_y1] $blocked $clearance]} {
            continue
        }
        set near 0
        foreach other $placed {
            if {abs($other - $x0) < $strap_pitch} {
                set near 1
            }
        }
        if {$near} {
            continue
        }
        lappend placed $x0
        odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $strap_y0 $x1 $strap_y1 STRIPE
        if {$layer ne "TopMetal2"} {
            set via [ring_via $block $net_name $ring_width]
            odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($ring_y0 + $ring_y1) / 2}] STRIPE
        }
        set source_y [expr {($rail_y0 + $rail_y1) / 2}]
        lappend sources [format {["%s", %.2f, %.2f]} $layer [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {double($source_y) / $dbu}]] $net_name
    }
    if {[llength $placed] < $strap_count} {
        error "pdn: [$inst getName] takes only [llength $placed] of $strap_count straps"
    }
    incr pads
    incr straps [llength $placed]
}
puts "pdn: $straps straps join $pads supply pads to the ring"

# List the feed points
foreach net {VDD VSS} {
    set points {}
    foreach {point name} $sources {
        if {$name eq $net} {
            lappend points $point
        }
    }
    puts "pdn: sources.$net = \[[join $points {, }]\]"
}

# Check the supply nets
foreach net {VDD VSS} {
    check_power_grid -net $net
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
}
puts "pdn: every supply pin is on its net"

# Save the stage
write_db $chip_dir/pdn.odb
write_def $chip_dir/pdn.def
puts "pdn: written $chip_dir/pdn.odb"
