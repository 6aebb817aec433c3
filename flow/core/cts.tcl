# Core clock tree

set stage_input place
source flow/core/open_scenes.tcl
set reports $core_dir/reports
file mkdir $reports

# Build the trees
# Bound the skew, so that the builder spends none on timing that the port
# budgets would pay for.
set_cts_config -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW)
report_cts -out_file $reports/cts_tree.rpt

# Time the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Drive the forwarded clock harder
# The swap waits for the tree, so that placement stays as it was. An empty
# OUTPUT_CLOCK_BUFFER leaves out_clk's port buffer as placed.
if {[info exists ::env(OUTPUT_CLOCK_BUFFER)] && $::env(OUTPUT_CLOCK_BUFFER) ne ""} {
    set clock_master [[ord::get_db] findMaster $::env(OUTPUT_CLOCK_BUFFER)]
    set clock_port [$block findBTerm out_clk]
    if {$clock_master eq "NULL" || $clock_port eq "NULL"} {
        error "cts: no cell $::env(OUTPUT_CLOCK_BUFFER) or no port out_clk"
    }
    set clock_driver ""
    foreach iterm [[$clock_port getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set clock_driver [$iterm getInst]
        }
    }
    if {$clock_driver eq "" || ![string match sg13g2_buf_* [[$clock_driver getMaster] getName]]} {
        error "cts: out_clk is not driven by a port buffer"
    }
    $clock_driver setDoNotTouch 0
    $clock_driver swapMaster $clock_master
    $clock_driver setDoNotTouch 1
    puts "cts: out_clk's port buffer [$clock_driver getName] is now [$clock_master getName]"
}

# Sharpen the clock edges
# The builder leaves edges near 0.16 ns at slow below some gated roots and the
# test-mode muxes. Where a net is over CTS_CLOCK_SLEW, upsize its buffer, split
# the loads of a buffer at the largest size, or put a buffer behind any other
# driver, and measure again.
if {[info exists ::env(CTS_CLOCK_SLEW)] && $::env(CTS_CLOCK_SLEW) ne ""} {
    set edge_aim $::env(CTS_CLOCK_SLEW)
    set edge_buffer [[ord::get_db] findMaster $::env(CTS_CLOCK_SLEW_BUFFER)]
    if {$edge_buffer eq "NULL"} {
        error "cts: CTS_CLOCK_SLEW_BUFFER names no cell of the kit"
    }
    for {set pass 1} {$pass <= 6} {incr pass} {
        estimate_parasitics -placement
        set nets {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                if {[get_property $source is_port] && [get_property $source direction] eq "input"} {
                    lappend nets [get_nets -of_objects $source]
                }
            }
        }
        set seen {}
        set slow_nets {}
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                set name [get_full_name $net]
                if {[dict exists $seen $name]} {
                    continue
                }
                dict set seen $name 1
                set worst 0.0
                foreach pin [get_pins -quiet -of_objects $net] {
                    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
                }
                set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
                if {$worst > $edge_aim && [llength $driver] == 1} {
                    lappend slow_nets [list $name $driver $worst]
                }
                foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
                    set cell [get_cells -of_objects $pin]
                    if {[get_property $cell is_memory] || ([get_property $cell is_sequential] && ![get_property $cell is_clock_gate])} {
                        continue
                    }
                    if {[get_property $cell is_clock_gate] && ![get_property $pin is_clock]} {
                        continue
                    }
                    foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                        set output_net [get_nets -quiet -of_objects $output]
                        if {[llength $output_net]} {
                            lappend next $output_net
                        }
                    }
                }
            }
            set nets $next
        }
        if {![llength $slow_nets]} {
            puts "cts: every clock net within $edge_aim ns at slow after [expr {$pass - 1}] passes"
            break
        }
        set changes 0
        foreach entry $slow_nets {
            lassign $entry name driver worst
            set cell [get_cells -of_objects $driver]
            set inst [sta::sta_to_db_inst $cell]
            set master [$inst getMaster]
            set larger NULL
            if {[get_property $cell is_buffer] && [regexp {^(.*_)([0-9]+)$} [$master getName] - stem size]} {
                foreach step {2 4 8 16} {
                    if {$step > $size && $larger eq "NULL"} {
                        set larger [[ord::get_db] findMaster $stem$step]
                    }
                }
            }
            if {[$inst isDoNotTouch]} {
                puts [format "cts: %s at %.3f ns, %s is kept as it is" $name $worst [$inst getName]]
            } elseif {$larger ne "NULL"} {
                puts [format "cts: %s at %.3f ns, %s from %s to %s" $name $worst [$inst getName] [$master getName] [$larger getName]]
                $inst swapMaster $larger
                incr changes
            } elseif {![get_property $cell is_buffer]} {
                set iterm [sta::sta_to_db_pin $driver]
                set net [$iterm getNet]
                set buffer_name "clock_edge_[$inst getName]"
                regsub -all {[^A-Za-z0-9_]} $buffer_name _ buffer_name
                set buffer [odb::dbInst_create $block $edge_buffer $buffer_name]
                set inner [odb::dbNet_create $block "${buffer_name}_net"]
                $inner setSigType CLOCK
                $iterm disconnect
                $iterm connect $inner
                [$buffer findITerm A] connect $inner
                [$buffer findITerm X] connect $net
                lassign [$inst getLocation] x y
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                puts [format "cts: %s at %.3f ns, %s put behind %s" $name $worst $buffer_name [$inst getName]]
                incr changes
            } else {
                # Split the loads
                set iterm [sta::sta_to_db_pin $driver]
                set net [$iterm getNet]
                lassign [$inst getLocation] x0 y0
                set loads {}
                foreach load [$net getITerms] {
                    if {[$load isOutputSignal]} {
                        continue
                    }
                    lassign [[$load getInst] getLocation] x y
                    lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $load $x $y]
                }
                set loads [lsort -integer -decreasing -index 0 $loads]
                set moved [lrange $loads 0 [expr {([llength $loads] + 1) / 2 - 1}]]
                if {[llength $loads] < 2} {
                    puts [format "cts: %s at %.3f ns, %s is the largest size and drives one load" $name $worst [$inst getName]]
                    continue
                }
                set clone_name "[$inst getName]_split"
                regsub -all {[^A-Za-z0-9_]} $clone_name _ clone_name
                set clone [odb::dbInst_create $block $master $clone_name]
                set outer [odb::dbNet_create $block "${clone_name}_net"]
                $outer setSigType CLOCK
                [$clone findITerm A] connect [[$inst findITerm A] getNet]
                [$clone findITerm X] connect $outer
                set cx 0
                set cy 0
                foreach entry $moved {
                    lassign $entry - load x y
                    $load disconnect
                    $load connect $outer
                    incr cx $x
                    incr cy $y
                }
                set cx [expr {($x0 + $cx / [llength $moved]) / 2}]
                set cy [expr {($y0 + $cy / [llength $moved]) / 2}]
                $clone setLocation $cx $cy
                $clone setPlacementStatus PLACED
                puts [format "cts: %s at %.3f ns, %d of its %d loads moved to %s" $name $worst [llength $moved] [llength $loads] $clone_name]
                incr changes
            }
        }
        if {!$changes} {
            break
        }
    }
}

# Set the SRAM clock window
# Aim at SRAM_CLOCK_AIM, because global routes read the advance up to 0.12 ns
# below the extracted one.
set advance $::env(SRAM_CLOCK_ADVANCE)
set tolerance $::env(SRAM_CLOCK_TOLERANCE)
set aim $::env(SRAM_CLOCK_AIM)
if {abs($aim - $advance) >= $tolerance} {
    error "cts: the aim of $aim ns lies outside the window of $advance +/- $tolerance ns"
}
set max_fanout $::env(SRAM_CLOCK_MAX_FANOUT)
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set channel_width [expr {round($::env(SRAM_CLOCK_CHANNEL) * $dbu)}]
set spacing [expr {round($::env(SRAM_CLOCK_REPEATER_SPACING) * $dbu)}]
set branch_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BRANCH_BUFFER)]
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set buffer_sizes {}
foreach name $::env(SRAM_CLOCK_BUFFER_SIZES) {
    lappend buffer_sizes [[ord::get_db] findMaster $name]
}
foreach master [concat [list $branch_master $buffer_master] $buffer_sizes] {
    if {$master eq "NULL" || $master eq ""} {
        error "cts: an SRAM clock buffer setting names no cell of the kit"
    }
}

source flow/core/sram_clock.tcl

# Estimate the SRAM clock wires
# Judge on global routes, because the placement estimate reads long trunk wires
# slow.
proc sram_parasitics {} {
    global_route
    estimate_parasitics -global_routing
}

# Place beside a macro
proc outside_point {inst iterm master} {
    global halo
    set box [$inst getBBox]
    set pin [$iterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width [$master getWidth]
    set height [$master getHeight]
    set gaps [list [list west [expr {$px - [$box xMin]}]] [list east [expr {[$box xMax] - $px}]] \
                  [list south [expr {$py - [$box yMin]}]] [list north [expr {[$box yMax] - $py}]]]
    set edge [lindex [lsort -integer -index 1 $gaps] 0 0]
    switch $edge {
        west  { return [list $edge [expr {[$box xMin] - $halo - $width}] [expr {$py - $height / 2}]] }
        east  { return [list $edge [expr {[$box xMax] + $halo}] [expr {$py - $height / 2}]] }
        south { return [list $edge [expr {$px - $width / 2}] [expr {[$box yMin] - $halo - $height}]] }
        north { return [list $edge [expr {$px - $width / 2}] [expr {[$box yMax] + $halo}]] }
    }
}

# Widen the macro outlines
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

# Clear a place of macros
proc clear_of_macros {x y width height} {
    global macros
    foreach macro $macros {
        lassign $macro name x0 y0 x1 y1
        if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
            set moves [list [list [expr {$x0 - $width - $x}] 0] [list [expr {$x1 - $x}] 0] \
                           [list 0 [expr {$y0 - $height - $y}]] [list 0 [expr {$y1 - $y}]]]
            set best [lindex [lsort -integer -command {apply {{a b} {
                expr {abs([lindex $a 0]) + abs([lindex $a 1]) - abs([lindex $b 0]) - abs([lindex $b 1])}}}} $moves] 0]
            set x [expr {$x + [lindex $best 0]}]
            set y [expr {$y + [lindex $best 1]}]
        }
    }
    return [list $x $y]
}

# Check cells clear of macros
proc check_clear {names stage} {
    global block macros
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        foreach macro $macros {
            lassign $macro macro_name
            set outline [[$block findInst $macro_name] getBBox]
            if {[$box xMin] < [$outline xMax] && [$box xMax] > [$outline xMin] &&
                [$box yMin] < [$outline yMax] && [$box yMax] > [$outline yMin]} {
                error "cts: $name lies inside $macro_name $stage"
            }
        }
    }
    puts "cts: [llength $names] SRAM clock buffers $stage, each outside every macro"
}

# Find the SRAM clock pins
set srams {}
foreach sram [get_cells * -filter "is_memory==1"] {
    set clock_pin ""
    foreach pin [get_pins -of_objects $sram -filter "is_clock==1"] {
        if {[llength [get_property $pin clocks]]} {
            set clock_pin $pin
        }
    }
    if {$clock_pin eq ""} {
        error "cts: [get_full_name $sram] has no clocked pin"
    }
    lassign [launch_mean $sram] channel count
    set iterm [sta::sta_to_db_pin $clock_pin]
    set inst [sta::sta_to_db_inst $sram]

    # Walk up the branch
    set branch {}
    set net [get_nets -of_objects $clock_pin]
    while {1} {
        set driver [get_pins -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            break
        }
        set cell [get_cells -of_objects $driver]
        if {![get_property $cell is_buffer]} {
            break
        }
        lappend branch [list [get_full_name $net] [get_property $driver arrival_max_rise]]
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
    }
    lassign [outside_point $inst $iterm $buffer_master] edge x y
    set axis [expr {$edge in {south north} ? "y" : "x"}]
    lappend srams [dict create name [get_full_name $sram] pin [get_full_name $clock_pin] channel $channel \
                       count $count branch $branch edge $edge axis $axis x $x y $y]
}

# Group the SRAMs by channel
set groups {}
foreach sram $srams {
    set joined -1
    for {set g 0} {$g < [llength $groups]} {incr g} {
        foreach other [lindex $groups $g] {
            set across [expr {[dict get $sram axis] eq "y" ? \
                abs([dict get $sram y] - [dict get $other y]) : abs([dict get $sram x] - [dict get $other x])}]
            if {[dict get $sram axis] eq [dict get $other axis] && $across <= $channel_width} {
                set joined $g
            }
        }
    }
    if {$joined < 0} {
        lappend groups [list $sram]
    } else {
        lset groups $joined [concat [lindex $groups $joined] [list $sram]]
    }
}

# Buffer each SRAM clock
set created {}
set index 0
for {set g 0} {$g < [llength $groups]} {incr g} {
    set channel_net [odb::dbNet_create $block "sram_channel_${g}_net"]
    $channel_net setSigType CLOCK
    set members {}
    foreach sram [lindex $groups $g] {
        set iterm [sta::sta_to_db_pin [get_pins [dict get $sram pin]]]
        set leaf [$iterm getNet]
        set name "sram_clock_$index"
        $iterm disconnect
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set buffer_net [odb::dbNet_create $block "${name}_net"]
        $buffer_net setSigType CLOCK
        [$buffer findITerm A] connect $channel_net
        [$buffer findITerm X] connect $buffer_net
        $iterm connect $buffer_net
        $buffer setLocation [dict get $sram x] [dict get $sram y]
        $buffer setPlacementStatus PLACED
        lappend created $name
        while {[llength [$leaf getITerms]] == 1} {
            set driver_inst [[lindex [$leaf getITerms] 0] getInst]
            set upper [[$driver_inst findITerm A] getNet]
            puts "cts: removed [$driver_inst getName], its only load moved"
            odb::dbInst_destroy $driver_inst
            odb::dbNet_destroy $leaf
            set leaf $upper
        }
        dict set sram buffer $name
        lappend members $sram
        incr index
    }
    lset groups $g $members
}

# Measure a channel's SRAMs
proc measure {members} {
    global aim
    set rows {}
    set worst 0.0
    foreach sram $members {
        set arrival [get_property [get_pins [dict get $sram pin]] arrival_max_rise]
        lassign [launch_mean [get_cells [dict get $sram name]]] channel count
        set ahead [expr {$channel - $arrival}]
        lappend rows [list [dict get $sram pin] $arrival $channel $count $ahead]
        set worst [expr {max($worst, abs($ahead - $aim))}]
    }
    return [list $worst $rows]
}

# Feed a channel
proc feed_length {tap_net cx cy} {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets $tap_net] -filter "direction==output"]]
    lassign [[sta::sta_to_db_inst $driver] getLocation] dx dy
    return [list [expr {abs($cx - $dx) + abs($cy - $dy)}] $dx $dy]
}
proc build_feed {g tap_net cx cy repeaters} {
    global block branch_master
    lassign [feed_length $tap_net $cx $cy] length dx dy
    set names {}
    set input [sta::sta_to_db_net [get_nets $tap_net]]
    for {set k 0} {$k <= $repeaters} {incr k} {
        # Lay the x leg first
        set along [expr {$repeaters == 0 ? 0.0 : double($k) / $repeaters * $length}]
        set leg [expr {abs($cx - $dx)}]
        if {$along <= $leg} {
            set x [expr {round($dx + ($cx > $dx ? 1 : -1) * $along)}]
            set y $dy
        } else {
            set x $cx
            set y [expr {round($dy + ($cy > $dy ? 1 : -1) * ($along - $leg))}]
        }
        lassign [clear_of_macros $x $y [$branch_master getWidth] [$branch_master getHeight]] x y
        set name "sram_branch_${g}_$k"
        set buffer [odb::dbInst_create $block $branch_master $name]
        [$buffer findITerm A] connect $input
        if {$k == $repeaters} {
            set output [$block findNet "sram_channel_${g}_net"]
        } else {
            set output [odb::dbNet_create $block "${name}_net"]
            $output setSigType CLOCK
        }
        [$buffer findITerm X] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend names $name
        set input $output
    }
    return $names
}
proc remove_feed {names} {
    global block
    foreach name $names {
        set inst [$block findInst $name]
        set output [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {![string match sram_channel_* [$output getName]]} {
            odb::dbNet_destroy $output
        }
    }
}

# Choose each channel's feed
# Of the feeds that keep every SRAM in the window, keep the one nearest the aim,
# and within 10 ps of it the one with the fewest buffers.
proc choose_feed {g members} {
    global max_fanout spacing tolerance advance aim
    set cx 0
    set cy 0
    foreach sram $members {
        set cx [expr {$cx + [dict get $sram x]}]
        set cy [expr {$cy + [dict get $sram y]}]
    }
    set cx [expr {$cx / [llength $members]}]
    set cy [expr {$cy / [llength $members]}]
    set common {}
    foreach step [dict get [lindex $members 0] branch] {
        lassign $step net arrival
        set shared 1
        foreach sram [lrange $members 1 end] {
            if {[lsearch -index 0 [dict get $sram branch] $net] < 0} {
                set shared 0
            }
        }
        if {$shared && [llength [get_nets -quiet $net]]} {
            lappend common $net
        }
    }
    set trials {}
    foreach net $common {
        if {[llength [[sta::sta_to_db_net [get_nets $net]] getITerms]] > $max_fanout} {
            continue
        }
        set nominal [expr {int([lindex [feed_length $net $cx $cy] 0] / $spacing)}]
        set counts {}
        for {set repeaters [expr {max(0, $nominal - 2)}]} {$repeaters <= $nominal + 2} {incr repeaters} {
            lappend counts $repeaters
        }
        foreach repeaters $counts {
            set names [build_feed $g $net $cx $cy $repeaters]
            sram_parasitics
            lassign [measure $members] worst rows
            set low 1e9
            set high -1e9
            foreach row $rows {
                set low [expr {min($low, [lindex $row 4])}]
                set high [expr {max($high, [lindex $row 4])}]
            }
            puts [format "cts: channel %d (%d SRAMs) from %s through %d buffers: %.3f to %.3f ns ahead" \
                $g [llength $members] $net [llength $names] $low $high]
            set inside [expr {$low >= $aim - $tolerance && $high <= $aim + $tolerance}]
            lappend trials [list $worst [llength $names] $net $repeaters $inside]
            remove_feed $names
        }
    }
    if {![llength $trials]} {
        error "cts: no tree net above channel $g has room for its feed"
    }
    set inside {}
    foreach trial $trials {
        if {[lindex $trial 4]} {
            lappend inside $trial
        }
    }
    if {[llength $inside]} {
        set trials $inside
    }
    set nearest [lindex [lsort -real -index 0 $trials] 0 0]
    set close {}
    foreach trial $trials {
        if {[lindex $trial 0] <= $nearest + 0.010} {
            lappend close $trial
        }
    }
    set best [lindex [lsort -integer -index 1 [lsort -real -index 0 $close]] 0]
    lassign $best worst count net repeaters
    return [list $g $net [build_feed $g $net $cx $cy $repeaters]]
}
set feeds {}
for {set g 0} {$g < [llength $groups]} {incr g} {
    lappend feeds [choose_feed $g [lindex $groups $g]]
}
global_connect

# Legalise the new buffers
set created {}
foreach sram [concat {*}$groups] {
    lappend created [dict get $sram buffer]
}
foreach feed $feeds {
    set created [concat $created [lindex $feed 2]]
}
check_clear $created "as placed"
foreach name $created {
    set intended($name) [[$block findInst $name] getLocation]
}
detailed_placement
sram_parasitics

# Choose again where moved
for {set g 0} {$g < [llength $groups]} {incr g} {
    lassign [measure [lindex $groups $g]] worst rows
    set outside 0
    foreach row $rows {
        if {abs([lindex $row 4] - $aim) > $tolerance} {
            incr outside
        }
    }
    if {$outside == 0} {
        continue
    }
    set feed [lsearch -inline -index 0 $feeds $g]
    puts [format "cts: channel %d has %d SRAMs outside the window once legal, its feed is chosen again" $g $outside]
    remove_feed [lindex $feed 2]
    set feed [choose_feed $g [lindex $groups $g]]
    lset feeds [lsearch -index 0 $feeds $g] $feed
    check_clear [lindex $feed 2] "as placed"
    foreach name [lindex $feed 2] {
        set intended($name) [[$block findInst $name] getLocation]
    }
    detailed_placement
    sram_parasitics
}

# Size each SRAM's buffer
for {set g 0} {$g < [llength $groups]} {incr g} {
    set members [lindex $groups $g]
    foreach sram $members {
        set inst [$block findInst [dict get $sram buffer]]
        set choice ""
        foreach master $buffer_sizes {
            $inst swapMaster $master
            sram_parasitics
            lassign [measure $members] worst rows
            set ahead [lindex [lsearch -inline -index 0 $rows [dict get $sram pin]] 4]
            set miss [expr {abs($ahead - $aim)}]
            if {$choice eq "" || $miss < [lindex $choice 0]} {
                set choice [list $miss $master]
            }
        }
        $inst swapMaster [lindex $choice 1]
    }
}
detailed_placement
sram_parasitics

# Check the buffers' places
set created {}
foreach sram [concat {*}$groups] {
    lappend created [dict get $sram buffer]
}
foreach feed $feeds {
    set created [concat $created [lindex $feed 2]]
}
check_clear $created legal
set largest 0
foreach name $created {
    if {[info exists intended($name)]} {
        lassign $intended($name) x0 y0
        lassign [[$block findInst $name] getLocation] x1 y1
        set largest [expr {max($largest, abs($x1 - $x0) + abs($y1 - $y0))}]
    }
}
puts [format "cts: the legaliser moved an SRAM clock buffer %.2f um at most" [expr {double($largest) / $dbu}]]

# Check the SRAM clocks
proc check_sram_clocks {stage} {
    global groups feeds aim tolerance
    set misses 0
    set low 1e9
    set high -1e9
    foreach feed $feeds {
        lassign $feed g tap names
        lassign [measure [lindex $groups $g]] worst rows
        foreach row $rows {
            lassign $row pin arrival channel count ahead
            set low [expr {min($low, $ahead)}]
            set high [expr {max($high, $ahead)}]
            set verdict ok
            if {abs($ahead - $aim) > $tolerance + 1e-9} {
                set verdict outside
                incr misses
            }
            puts [format "cts: %s %s at %.3f ns, %.3f ns ahead of its channel (%.3f ns over %d registers), channel %d from %s, %s" \
                $stage $pin $arrival $ahead $channel $count $g $tap $verdict]
        }
    }
    puts [format "cts: %s SRAM clock advance %.3f to %.3f ns, stage window %.3f +/- %.3f ns" $stage $low $high $aim $tolerance]
    if {$misses} {
        error "cts: $misses SRAM clocks outside the stage window of $aim +/- $tolerance ns"
    }
}
check_sram_clocks placed
estimate_parasitics -placement
report_clock_latency -scenes func_slow -digits 3 > $reports/cts_latency.rpt
report_scenes "cts: tree"

# Report hold before repair
report_checks -path_delay min -group_path_count 20 -format end -digits 3 > $reports/cts_hold_before.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $reports/cts_hold_before.rpt

# Keep the scan enable tree
# Setup repair would remove its buffers on these untimed paths and join their
# loads past the fanout limit (11 loads were seen).
proc keep_scan_enable_tree {} {
    set nets [get_nets scan_en]
    set kept_cells 0
    set kept_nets 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set_dont_touch $net
            incr kept_nets
            foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
                set cell [get_cells -of_objects $pin]
                if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                    set_dont_touch $cell
                    incr kept_cells
                    lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
                }
            }
        }
        set nets $next
    }
    puts "cts: scan_en tree kept from repair: $kept_cells cells, $kept_nets nets"
}
keep_scan_enable_tree

# Repair setup, then hold
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
report_scenes "cts: repaired"

# Legalise the cells
detailed_placement
check_placement
estimate_parasitics -placement
report_scenes "cts: legal"
sram_parasitics
check_sram_clocks legal
estimate_parasitics -placement

# Check the scan enable fanout
set fanout_limit $::env(CTS_CLUSTER_SIZE)
set nets [get_nets scan_en]
set levels 0
set sinks 0
set widest 0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        set widest [expr {max($widest, [llength $loads])}]
        foreach pin $loads {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
            } else {
                incr sinks
            }
        }
    }
    set nets $next
    incr levels
}
puts "cts: scan_en tree of $levels levels, $sinks sinks, widest fanout $widest"
if {$widest > $fanout_limit} {
    error "cts: scan_en tree has a net of fanout $widest, over $fanout_limit"
}

# Report the stage
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_clock_skew -digits 3 > $reports/cts_skew.rpt
report_design_area

# Save the stage
write_db $core_dir/cts.odb
write_def $core_dir/cts.def
puts "cts: written $core_dir/cts.odb"
