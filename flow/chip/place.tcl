# Chip placement

set stage_input pdn
source flow/chip/open.tcl

# Find the pins to protect
# The core and pad views carry no antenna areas, so each core input and output
# pad input gets a diode.
set targets {}
set core [$block findInst u_core]
foreach iterm [$core getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        lappend targets $iterm
    }
}
set core_inputs [llength $targets]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_IOPadOut30mA"} {
        continue
    }
    set iterm [$inst findITerm c2p]
    if {[$iterm getNet] ne "NULL"} {
        lappend targets $iterm
    }
}
puts "place: $core_inputs core inputs and [expr {[llength $targets] - $core_inputs}] output pad inputs to protect"

# Place the diodes
set diode_master [[ord::get_db] findMaster $::env(CHIP_DIODE_CELL)]
set core_area [$block getCoreArea]
set row_box [$core getBBox]
set halo [expr {round($::env(CHIP_CORE_HALO) * $dbu)}]
set diode_w [$diode_master getWidth]
set diode_h [$diode_master getHeight]
foreach iterm $targets {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "place: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape"
    }
    # Keep out of the core
    if {[[$iterm getInst] getName] eq "u_core"} {
        set edges [list \
            [list [expr {$x - [$row_box xMin]}] west] \
            [list [expr {[$row_box xMax] - $x}] east] \
            [list [expr {$y - [$row_box yMin]}] south] \
            [list [expr {[$row_box yMax] - $y}] north]]
        switch [lindex [lsort -integer -index 0 $edges] 0 1] {
            west  { set x [expr {[$row_box xMin] - $halo - $diode_w}] }
            east  { set x [expr {[$row_box xMax] + $halo}] }
            south { set y [expr {[$row_box yMin] - $halo - $diode_h}] }
            north { set y [expr {[$row_box yMax] + $halo}] }
        }
    }
    set x [expr {max([$core_area xMin], min($x, [$core_area xMax] - $diode_w))}]
    set y [expr {max([$core_area yMin], min($y, [$core_area yMax] - $diode_h))}]
    set name "antenna_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set name [string map {[ _ ] _} $name]
    set diode [odb::dbInst_create $block $diode_master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
}
global_connect

# Legalise the diodes
detailed_placement
check_placement -verbose
puts "place: [llength $targets] diodes placed"

# Save the stage
write_db $chip_dir/place.odb
write_def $chip_dir/place.def
puts "place: written $chip_dir/place.odb"
