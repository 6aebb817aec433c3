# Chip power grid

set stage_input floorplan
source flow/chip/open.tcl
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Chip grid
# The ring takes its supply from every pad's core rails. TopMetal2 straps
# cross the whole inside of the ring and the core, TopMetal1 straps and
# Metal1 rails serve the channel rows.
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

# Core connection
# The core's supply pins are its TopMetal1 straps, so the chip's TopMetal2
# straps drop vias onto them where they cross.
define_pdn_grid -name core -voltage_domains CORE -macro -instances u_core -grid_over_boundary
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Build the grid
pdngen
puts "pdn: built the chip grid and its core connection"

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
