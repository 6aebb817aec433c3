# Core clock tree

set stage_input place
source flow/core/open_scenes.tcl
set reports $core_dir/reports
file mkdir $reports

# Build the trees
# The kit's fanout limit of 8 binds the clock nets too, so each leaf drives
# 8 sinks at most. The skew bound keeps the builder from spending skew on
# timing, which the port budgets would pay for.
set_cts_config -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW)
report_cts -out_file $reports/cts_tree.rpt

# Time the tree
# The constraints are read again behind the tree, and their clocks are then
# propagated as sign-off times them.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# SRAM clock settings
# Each SRAM is clocked SRAM_CLOCK_ADVANCE ahead of the mean arrival of the
# registers that launch its inputs, so that their hold into DIN and ADDR
# needs fewer delay cells and DOUT capture gains the same. The stage judges
# on global routes, whose advances read up to 0.12 ns below the extracted
# ones: it aims at SRAM_CLOCK_AIM and stops outside SRAM_CLOCK_TOLERANCE of
# the aim. The route stage holds the extracted advance to the window
# itself.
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

# Wires of the SRAM clocks
# SRAM clocks are judged on the global routes, whose delays follow the
# extracted layout closer than the placement estimate, which reads long
# trunk wires slow. The route stage routes afresh.
proc sram_parasitics {} {
    global_route
    estimate_parasitics -global_routing
}

# Place of a cell just outside a macro edge
# The edge is the one of the macro's outline, as placed and oriented, that
# lies nearest the pin's centre. The cell stands beyond the halo, where the
# rows begin, facing the pin.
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

# Macro outlines, widened by the halo where no row stands
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

# Move a cell's place off every widened macro outline
# A place on a macro goes to the nearest side of its outline.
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

# Check that cells lie clear of every macro's outline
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

# Find each SRAM's clock pin, branch and channel registers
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

    # Walk up the branch, leaf first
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
# Pins on parallel edges whose outside points lie within one channel width
# across face the same channel and share its branch.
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

# Hang each SRAM on a buffer of its own beside its pin
# The SRAM leaves its leaf net, and the leaf buffers that this empties go.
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
# Each gives its advance over the registers that launch its inputs, measured
# afresh, and its distance from the aim.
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

# Feed a channel from a tree net
# A chain of branch buffers runs from beside the tree net's driver to the
# channel's centre, one every SRAM_CLOCK_REPEATER_SPACING, so that the tree
# net takes one short load and the chain's wire no more than the spacing.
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
        # Along the x leg first, then the y leg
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

# Take each channel's feed from the net that lands it nearest its target
# Every tree net above all of the channel's SRAMs that has room under the
# kit's fanout limit is tried, deepest first, with one repeater every
# SRAM_CLOCK_REPEATER_SPACING and with up to two fewer and two more, each
# measured on the global routes. Of the feeds that keep every SRAM
# of the channel inside the window, the one whose SRAM furthest from the
# aim lies nearest it is kept; of feeds within 10 ps of that, the one with
# the fewest buffers.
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
# Each is checked clear of the macros where the stage puts it, before the
# legaliser moves it, and its move is reported.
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

# Choose again where legalisation or a later channel moved a channel
# The other channels' feeds stay as they are.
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

# Size each SRAM's own buffer
# The buffer size that brings its SRAM nearest the aim is kept; the
# channel's other SRAMs are measured with it.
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

# Keep the new buffers outside every macro
# Each SRAM clock and branch buffer must lie clear of every macro's outline
# once legal; the legaliser's largest move is reported.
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
# The stage stops when an SRAM is clocked outside the stage window, the aim
# +/- SRAM_CLOCK_TOLERANCE on global routes.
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

# Report the hold misses before repair
report_checks -path_delay min -group_path_count 20 -format end -digits 3 > $reports/cts_hold_before.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $reports/cts_hold_before.rpt

# Keep the scan enable tree out of timing repair
# scan_en is held by case analysis in every mode, so its tree has no timed
# path; setup repair would otherwise remove its buffers as it does on slack
# paths and join their loads past the fanout limit (11 loads seen with the
# spare cells in). Its buffers, inverters and nets are kept as built at
# placement.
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

# Repair setup, then hold, at both corners
# Hold into the SRAMs needs a margin that survives extraction; the same
# margin holds at the fast corner on flop paths.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
report_scenes "cts: repaired"

# Legalise
detailed_placement
check_placement
estimate_parasitics -placement
report_scenes "cts: legal"
sram_parasitics
check_sram_clocks legal
estimate_parasitics -placement

# Check the scan enable tree
# scan_en reaches every scan flop and clock gate through buffers and
# inverter pairs, so each net of that tree must keep to the kit's fanout
# limit.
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
