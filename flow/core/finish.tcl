# Core fill and final database

set ::clock_tree_built 1
set stage_input route
source flow/core/open_scenes.tcl
set reports $core_dir/reports
file mkdir $reports

# Fill the rows
# Plain fill cells only: the kit's decap cells break rule M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fillers
    }
}
puts "finish: $fillers fill cells"

# Check every supply pin
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "finish: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
}

# Save the stage
# Database and DEF are written before any extraction.
write_db $core_dir/final.odb
write_def $core_dir/final.def
puts "finish: written $core_dir/final.odb and $core_dir/final.def"
report_design_area
