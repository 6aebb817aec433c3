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

# Find each SRAM's clock pin and channel registers
# The launching registers of the SRAM's inputs set its target: it is clocked
# SRAM_CLOCK_ADVANCE ahead of their mean arrival, so that their hold into
# DIN and ADDR needs fewer delay cells and DOUT capture gains the same.
set advance $::env(SRAM_CLOCK_ADVANCE)
set sram_pins {}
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
    set inputs [get_pins -of_objects $sram -filter "direction==input && is_clock==0"]
    set sum 0.0
    set count 0
    foreach start [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $start is_register_clock] && [llength [get_property $start clocks]]} {
            set sum [expr {$sum + [get_property $start arrival_max_rise]}]
            incr count
        }
    }
    if {$count == 0} {
        error "cts: [get_full_name $sram] has no launching register"
    }
    set channel [expr {$sum / $count}]
    lappend sram_pins [list $clock_pin [expr {$channel - $advance}] $channel $count]
}

# Hang each SRAM clock on an earlier branch
# The SRAM leaves its leaf net, and a buffer beside its clock pin takes the
# deepest net of the same branch whose arrival, with the buffer's own delay,
# still meets the target.
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set buffer_delay $::env(SRAM_CLOCK_BUFFER_DELAY)
set max_fanout $::env(SRAM_CLOCK_MAX_FANOUT)
set index 0
set placed_pins {}
foreach entry $sram_pins {
    lassign $entry clock_pin target channel count
    set iterm [sta::sta_to_db_pin $clock_pin]
    set leaf [$iterm getNet]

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
        set input [get_pins -of_objects $cell -filter "direction==input"]
        set net [get_nets -of_objects $input]
        lappend branch [list $net [get_property $input arrival_max_rise]]
    }

    # Take the deepest net that is early enough
    # A net takes a buffer only while its loads stay within the kit's
    # fanout limit.
    set source ""
    foreach step $branch {
        lassign $step net arrival
        if {[llength [[sta::sta_to_db_net $net] getITerms]] > $max_fanout} {
            continue
        }
        if {$arrival + $buffer_delay <= $target} {
            set source $net
            set source_arrival $arrival
            break
        }
    }
    if {$source eq ""} {
        foreach step [lreverse $branch] {
            if {[llength [[sta::sta_to_db_net [lindex $step 0]] getITerms]] <= $max_fanout} {
                lassign $step source source_arrival
                break
            }
        }
    }
    if {$source eq ""} {
        error "cts: no net of [get_full_name $clock_pin]'s branch has room for its buffer"
    }

    # Move the pin onto a buffer from that net
    set name "sram_clock_$index"
    $iterm disconnect
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set buffer_net [odb::dbNet_create $block "${name}_net"]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect [sta::sta_to_db_net $source]
    [$buffer findITerm X] connect $buffer_net
    $iterm connect $buffer_net
    set pin_box [$iterm getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2 * [$buffer_master getHeight]}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s from %s (%.3f ns), channel %.3f ns over %d registers, target %.3f ns" \
        [get_full_name $clock_pin] [get_full_name $source] $source_arrival $channel $count $target]

    # Remove the emptied leaf buffers
    while {[llength [$leaf getITerms]] == 1} {
        set driver_inst [[lindex [$leaf getITerms] 0] getInst]
        set upper [[$driver_inst findITerm A] getNet]
        puts "cts: removed [$driver_inst getName], its only load moved"
        odb::dbInst_destroy $driver_inst
        odb::dbNet_destroy $leaf
        set leaf $upper
    }
    lappend placed_pins [list $clock_pin $target $channel $count $branch $source]
    incr index
}
set sram_pins $placed_pins
global_connect

# Legalise the new buffers
detailed_placement
estimate_parasitics -placement

# Move a late SRAM clock one net up
# The first choice counts the buffer's delay alone; where the wire to a far
# branch makes the SRAM late by more than the tolerance, its buffer takes
# the next net up with the delay now measured.
set tolerance $::env(SRAM_CLOCK_TOLERANCE)
set moved 0
foreach entry $sram_pins {
    lassign $entry clock_pin target channel count branch source
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$arrival <= $target + $tolerance} {
        continue
    }
    set net_index [lsearch -index 0 $branch $source]
    if {$net_index + 1 >= [llength $branch]} {
        continue
    }
    lassign [lindex $branch $net_index] source source_arrival
    lassign [lindex $branch [expr {$net_index + 1}]] upper upper_arrival
    if {[llength [[sta::sta_to_db_net $upper] getITerms]] > $max_fanout} {
        puts [format "cts: %s late by %.3f ns, left on %s: %s is full" [get_full_name $clock_pin] \
            [expr {$arrival - $target}] [get_full_name $source] [get_full_name $upper]]
        continue
    }
    set buffer_input [[[sta::sta_to_db_pin $clock_pin] getNet] getITerms]
    foreach candidate $buffer_input {
        if {[$candidate isOutputSignal]} {
            set buffer_pin [[$candidate getInst] findITerm A]
        }
    }
    $buffer_pin disconnect
    $buffer_pin connect [sta::sta_to_db_net $upper]
    puts [format "cts: %s late by %.3f ns, moved from %s to %s (%.3f ns)" [get_full_name $clock_pin] \
        [expr {$arrival - $target}] [get_full_name $source] [get_full_name $upper] $upper_arrival]
    incr moved
}
if {$moved} {
    estimate_parasitics -placement
}

# Report the SRAM clocks
foreach entry $sram_pins {
    lassign $entry clock_pin target channel count
    set arrival [get_property $clock_pin arrival_max_rise]
    puts [format "cts: %s at %.3f ns, %.3f ns ahead of its channel" \
        [get_full_name $clock_pin] $arrival [expr {$channel - $arrival}]]
}
report_clock_latency -scenes func_slow -digits 3 > $reports/cts_latency.rpt
report_scenes "cts: tree"

# Report the hold misses before repair
report_checks -path_delay min -group_path_count 20 -format end -digits 3 > $reports/cts_hold_before.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $reports/cts_hold_before.rpt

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
