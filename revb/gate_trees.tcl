# Gated clock trees

set core_dir $::env(CORE_DIR)
set stage $::env(GATE_STAGE)
read_db $core_dir/$stage.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report_file $::env(GATE_REPORT)
set report [open $report_file w]

# Walk a gated net down to its sinks
proc tree_of {net} {
    set sinks {}
    set buffers {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                    lappend buffers $inst
                    foreach other [$inst getITerms] {
                        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                            lappend next [$other getNet]
                        }
                    }
                } else {
                    lappend sinks $inst
                }
            }
        }
        set front $next
    }
    return [list $sinks $buffers]
}

# Measure each gate against its sinks
set gates 0
set rooted 0
set bare {}
set farthest 0.0
puts $report [format "%-52s %6s %7s %8s %-14s %12s %10s" gate sinks buffers "root fan" "root cell" "box um" "from centre"]
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set net [[$inst findITerm GCLK] getNet]
    lassign [tree_of $net] sinks buffers
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set root_cell -
    if {[llength $loads] == 1} {
        set root_cell [[[[lindex $loads 0] getInst] getMaster] getName]
        if {[string match sg13g2_buf_* $root_cell]} {
            incr rooted
        }
    }
    if {[llength $buffers] == 0 && [llength $sinks] > 0} {
        lappend bare [$inst getName]
    }

    # Box the sinks
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        lassign [$sink getLocation] x y
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    if {![llength $sinks]} {
        error "gate_trees: [$inst getName] clocks nothing"
    }
    lassign [$inst getLocation] gx gy
    set centre [expr {(abs($gx - $sum_x / [llength $sinks]) + abs($gy - $sum_y / [llength $sinks])) / $dbu}]
    set farthest [expr {max($farthest, $centre)}]
    puts $report [format "%-52s %6d %7d %8d %-14s %5.0fx%-6.0f %10.1f" [string map {\\ {}} [$inst getName]] [llength $sinks] \
        [llength $buffers] [llength $loads] $root_cell [expr {($x1 - $x0) / $dbu}] [expr {($y1 - $y0) / $dbu}] $centre]
}
close $report

puts "gate_trees: $stage, $gates gates, $rooted drive a single root buffer, [llength $bare] drive their sinks bare"
puts [format "gate_trees: %s, a gate stands %.1f um at most from its sinks' centre (x plus y)" $stage $farthest]
puts "gate_trees: wrote $report_file"
if {$stage ne "place" && [llength $bare]} {
    error "gate_trees: gated nets without a tree after the clock tree stage: $bare"
}
