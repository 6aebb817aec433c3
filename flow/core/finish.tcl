# Core fill and final database

set ::clock_tree_built 1
set stage_input route
source flow/core/open_scenes.tcl
set reports $core_dir/reports
file mkdir $reports

# Fill the rows
# Use plain fill cells only, because the kit's decap cells break rule M1.b.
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

# Fill Metal1 to Metal5
# Metal5 squares stand 1.2 um apart to keep that layer under its 60% density
# over the SRAMs.
set stream [open $::env(CORE_FILL_RULES)]
set fill_rules [read $stream]
close $stream
set fill_edge 0.0
foreach {match value} [regexp -all -inline {"space_to_outline":\s*([0-9.]+)} $fill_rules] {
    set fill_edge [expr {max($fill_edge, $value)}]
}

# Trim fill to the outline
# Cut the area back here, because density_fill reads the outline spacing from a
# GDS layer the block lacks.
set die [$block getDieArea]
set edge [expr {round($fill_edge * $dbu)}]
set fill_box [list [expr {[$die xMin] + $edge}] [expr {[$die yMin] + $edge}] \
    [expr {[$die xMax] - $edge}] [expr {[$die yMax] - $edge}]]
density_fill -rules $::env(CORE_FILL_RULES) -area [lmap value $fill_box {expr {$value / double($dbu)}}]
foreach fill [$block getFills] {
    set box [$fill getRect]
    if {[$box xMin] < [lindex $fill_box 0] || [$box yMin] < [lindex $fill_box 1] ||
        [$box xMax] > [lindex $fill_box 2] || [$box yMax] > [lindex $fill_box 3]} {
        error "finish: fill at ([$box xMin] [$box yMin]) lies within $fill_edge um of the outline"
    }
}

# Fill TopMetal1 on request
# The fill keeps 6 um off TopMetal1 wires, twice TM1Fil.c, because at 3.1 um it
# cost up to 32 ps more slack.
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
if {[info exists ::env(CORE_FILL_TOPMETAL1_RULES)] && $::env(CORE_FILL_TOPMETAL1_RULES) ne ""} {
    set stream [open $::env(CORE_FILL_TOPMETAL1_RULES)]
    regexp {"space_to_outline":\s*([0-9.]+)} [read $stream] match top_edge
    close $stream
    set top_box [list [expr {[$die xMin] / double($dbu) + $top_edge}] [expr {[$die yMin] / double($dbu) + $top_edge}] \
        [expr {[$die xMax] / double($dbu) - $top_edge}] [expr {[$die yMax] / double($dbu) - $top_edge}]]
    density_fill -rules $::env(CORE_FILL_TOPMETAL1_RULES) -area $top_box
    lappend fill_layers TopMetal1
}

# Report the fill by layer
set fill_area [dict create]
foreach fill [$block getFills] {
    set box [$fill getRect]
    dict incr fill_area [[$fill getTechLayer] getName] [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
set die_area [expr {double([$die xMax] - [$die xMin]) * ([$die yMax] - [$die yMin])}]
foreach layer $fill_layers {
    if {![dict exists $fill_area $layer]} {
        error "finish: no $layer fill"
    }
    set area [dict get $fill_area $layer]
    puts [format "finish: %s fill %.0f um2, %.1f%% of the block" $layer [expr {$area / double($dbu * $dbu)}] \
        [expr {100.0 * $area / $die_area}]]
}
puts "finish: [llength [$block getFills]] fill shapes"

# Check the supply pins
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "finish: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
}

# Save the stage
# Write database and DEF before any extraction.
write_db $core_dir/final.odb
write_def $core_dir/final.def
puts "finish: written $core_dir/final.odb and $core_dir/final.def"
report_design_area
