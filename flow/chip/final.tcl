# Chip final database

set stage_input route
source flow/chip/open.tcl

# Connect and check the supplies
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "final: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_placement
puts "final: every supply pin on its net, placement legal"

# Count the layout's contents
set counts [dict create]
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getType]
}
dict for {type count} $counts {
    puts [format "final: %-16s %d" $type $count]
}

# Save the stage
write_db $chip_dir/final.odb
write_def $chip_dir/final.def
puts "final: written $chip_dir/final.odb and $chip_dir/final.def"
