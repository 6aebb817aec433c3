# Core power grid

set stage_input floorplan
source flow/core/open.tcl

# Join the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Build the SRAM grid
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells [list $::env(BANK_MACRO) $::env(SLICE_MACRO)]
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 36.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Build the grid
pdngen
puts "pdn: built core and SRAM grids"

# Check the supply nets
foreach net {VDD VSS} {
    check_power_grid -net $net
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            if {[$iterm getNet] eq "NULL"} {
                error "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            }
        }
    }
}
puts "pdn: every supply pin is on its net"

# Save the stage
write_db $core_dir/pdn.odb
write_def $core_dir/pdn.def
puts "pdn: written $core_dir/pdn.odb"
