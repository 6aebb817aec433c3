# Metal fill in the core's timing

# Check the settings
foreach name {FILL_DATABASE FILL_CORNER FILL_LIBS FILL_WINDOW FILL_OUT RCX_RULES EXTRACT_OPTIONS SDC_FILE THREADS} {
    if {![info exists ::env($name)]} {
        error "fill_timing: setting $name is missing"
    }
}
set database $::env(FILL_DATABASE)
set corner $::env(FILL_CORNER)
set window $::env(FILL_WINDOW)
set out_dir $::env(FILL_OUT)
if {$corner eq "slow"} {
    set delay max
} elseif {$corner eq "fast"} {
    set delay min
} else {
    error "fill_timing: FILL_CORNER is '$corner', not slow or fast"
}
if {![string is double -strict $window] || $window <= 0} {
    error "fill_timing: FILL_WINDOW is '$window', not a positive number of ns"
}
foreach path [list $database $::env(RCX_RULES) $::env(SDC_FILE) {*}$::env(FILL_LIBS)] {
    if {![file readable $path]} {
        error "fill_timing: $path is missing"
    }
}
set_thread_count $::env(THREADS)
file mkdir $out_dir

# Read views, database and constraints
foreach lib $::env(FILL_LIBS) {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# Read the extra constraints
if {[info exists ::env(CORE_EXTRA_SDC)]} {
    foreach constraints $::env(CORE_EXTRA_SDC) {
        if {![file exists $constraints]} {
            error "fill_timing: no file $constraints"
        }
        read_sdc $constraints
    }
}
set_propagated_clock [all_clocks]
# Derate like sign-off
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set scene [lindex [get_scenes] 0]

set fill_count [llength [$block getFills]]
if {$fill_count == 0} {
    error "fill_timing: $database holds no fill, so there is nothing to compare"
}
set fill_area [dict create]
foreach fill [$block getFills] {
    set box [$fill getRect]
    dict incr fill_area [[$fill getTechLayer] getName] \
        [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
set dbu [$block getDbUnitsPerMicron]
puts "fill_timing: $database, corner $corner, $fill_count fill shapes"
dict for {layer area} $fill_area {
    puts [format "fill_timing: %s fill %.0f um2" $layer [expr {$area / double($dbu) / $dbu}]]
}

# Extract and total the capacitance
proc extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_OPTIONS)
    set total 0.0
    set nets 0
    foreach net [get_nets -hierarchical *] {
        set total [expr {$total + [$net wire_capacitance $::scene max]}]
        incr nets
    }
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set lines [split $annotation \n]
    if {![regexp {^Found ([0-9]+) unannotated drivers} [lindex $lines 0] - unannotated]} {
        error "fill_timing: the annotation report was not read: [string range $annotation 0 200]"
    }
    set bare {}
    foreach line [lrange $lines 1 end] {
        set name [string trim $line]
        if {$name eq "" || [regexp {^Found [0-9]+ partially unannotated drivers} $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} {
            if {[llength [get_ports -quiet $name]]} {
                set net [get_nets -quiet -of_objects [get_ports $name]]
            } else {
                error "fill_timing: the annotation report names '$name', which is no pin or port"
            }
        } else {
            set net [get_nets -quiet -of_objects $pin]
        }
        if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
                               || [llength [get_ports -quiet -of_objects $net -filter "direction==output"]])} {
            lappend bare $name
        }
    }
    if {[llength $bare]} {
        error "fill_timing: [llength $bare] drivers of loaded nets carry no parasitics, first [lrange $bare 0 4]"
    }
    return [list $nets [expr {1e12 * $total}] $unannotated]
}

# Read one extraction's endpoints
# Endpoints within REACH of the window are kept too, because the other
# extraction may need them.
set reach 0.5
proc group_name {end timer_group} {
    set role [$end check_role]
    if {$role in {recovery removal}} {
        return $role
    }
    return $timer_group
}
proc endpoints {extra} {
    set found [dict create]
    set inside {}
    set worst [dict create]
    foreach end [find_timing_paths -path_delay $::delay -group_path_count 1 -endpoint_path_count 1] {
        dict set worst [$end path_group] [expr {1e9 * [$end slack]}]
    }
    if {[dict size $worst] == 0} {
        error "fill_timing: the timer found no $::delay path"
    }
    dict for {timer_group slack} $worst {
        set bound [expr {$slack + $::window}]
        foreach end [find_timing_paths -path_delay $::delay -path_group $timer_group -group_path_count 1000000 \
                         -endpoint_path_count 1 -slack_max [expr {$bound + $extra}]] {
            if {[$end path_group] ne $timer_group} {
                continue
            }
            set role [$end check_role]
            regsub {^output } $role {} role
            set key [list $role [group_name $end $timer_group] $timer_group [get_full_name [$end pin]]]
            set value [expr {1e9 * [$end slack]}]
            dict set found $key $value
            if {$value <= $bound} {
                lappend inside $key
            }
        }
    }
    return [list $found $inside]
}

# Time one endpoint
proc endpoint_slack {key} {
    lassign $key role group timer_group pin
    set target [get_pins -quiet $pin]
    if {[llength $target] == 0} {
        set target [get_ports $pin]
    }
    foreach end [find_timing_paths -path_delay $::delay -path_group $timer_group -to $target \
                     -group_path_count 1 -endpoint_path_count 1] {
        if {[$end path_group] eq $timer_group} {
            return [expr {1e9 * [$end slack]}]
        }
    }
    error "fill_timing: no $role path to $pin in group $timer_group"
}

# Extract with the fill
lassign [extract] nets cap_fill bare_fill
puts [format "fill_timing: with fill: %d nets, %.4f pF; %d drivers without parasitics, none with a load" $nets $cap_fill $bare_fill]
lassign [endpoints $reach] with_fill inside_fill

# Extract without the fill
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
if {[llength [$block getFills]] != 0} {
    error "fill_timing: the fill was not deleted"
}
lassign [extract] nets cap_bare bare_bare
puts [format "fill_timing: without fill: %d nets, %.4f pF; %d drivers without parasitics, none with a load" $nets $cap_bare $bare_bare]
lassign [endpoints 0.0] without_fill inside_bare

# Time every window endpoint
set keys [lsort -unique [concat $inside_fill $inside_bare]]
foreach key $keys {
    if {![dict exists $without_fill $key]} {
        dict set without_fill $key [endpoint_slack $key]
    }
    if {![dict exists $with_fill $key]} {
        error "fill_timing: [lindex $key 3] lies beyond $reach ns of the window with fill; widen the reach"
    }
}
puts "fill_timing: [llength $keys] endpoints in the window, [llength $inside_fill] with fill and [llength $inside_bare] without"

# Group the rows
set rows [dict create]
set negative 0
set tsv [open $out_dir/endpoints_$corner.tsv w]
puts $tsv "# Endpoints within $window ns of their group's worst, generated by scripts/fill_timing.tcl"
puts $tsv "# $database, corner $corner, func, propagated clocks, 5% derate, slack in ns"
puts $tsv "check\tgroup\ttimer_group\tendpoint\twithout_fill\twith_fill\tchange"
foreach key $keys {
    lassign $key role group timer_group pin
    set bare [dict get $without_fill $key]
    set filled [dict get $with_fill $key]
    set change [expr {$filled - $bare}]
    if {$filled < 0} {
        incr negative
    }
    puts $tsv [format "%s\t%s\t%s\t%s\t%.4f\t%.4f\t%+.4f" $role $group $timer_group $pin $bare $filled $change]
    dict lappend rows [list $role $group] [list $pin $bare $filled $change]
}
close $tsv

proc summary {role group items} {
    set count [llength $items]
    set worst_bare 1e9
    set worst_fill 1e9
    set worst_pin ""
    set loss 1e9
    set gain -1e9
    set sum 0.0
    foreach item $items {
        lassign $item pin bare filled change
        set worst_bare [expr {min($worst_bare, $bare)}]
        if {$filled < $worst_fill} {
            set worst_fill $filled
            set worst_pin $pin
        }
        set loss [expr {min($loss, $change)}]
        set gain [expr {max($gain, $change)}]
        set sum [expr {$sum + $change}]
    }
    return [list $role $group $count [format %.4f $worst_bare] [format %.4f $worst_fill] \
                [format %+.4f [expr {$worst_fill - $worst_bare}]] [format %+.4f $loss] [format %+.4f $gain] \
                [format %+.4f [expr {$sum / $count}]] $worst_pin]
}
set table {}
foreach key [lsort [dict keys $rows]] {
    lassign $key role group
    lappend table [summary $role $group [dict get $rows $key]]
}
# Compare every group together
foreach role [lsort -unique [lmap key $keys {lindex $key 0}]] {
    set design_worst 1e9
    foreach key $keys {
        if {[lindex $key 0] eq $role} {
            set design_worst [expr {min($design_worst, [dict get $without_fill $key], [dict get $with_fill $key])}]
        }
    }
    set items {}
    foreach key $keys {
        if {[lindex $key 0] ne $role} {
            continue
        }
        set bare [dict get $without_fill $key]
        set filled [dict get $with_fill $key]
        if {min($bare, $filled) <= $design_worst + $window} {
            lappend items [list [lindex $key 3] $bare $filled [expr {$filled - $bare}]]
        }
    }
    if {[llength $items]} {
        lappend table [summary $role all $items]
    }
}

# Write and print the table
set summary_file $out_dir/fill_timing_$corner.txt
set out [open $summary_file w]
puts $out "Metal fill in the core's timing, generated by scripts/fill_timing.tcl"
puts $out "$database, corner $corner ([join $::env(FILL_LIBS) {, }])"
puts $out "router's extraction with $::env(RCX_RULES), func constraints, propagated clocks, 5% derate early and late"
puts $out [format "fill: %d shapes; net capacitance %.4f pF without fill, %.4f pF with it (%+.2f%%)" \
               $fill_count $cap_bare $cap_fill [expr {100.0 * ($cap_fill - $cap_bare) / $cap_bare}]]
puts $out "endpoints within $window ns of their group's worst in either extraction; 'all' is within $window ns of the design's worst"
puts $out "slack in ns; change = with fill - without fill; loss and gain are the largest at one endpoint"
puts $out ""
set format "%-9s %-11s %9s %13s %13s %10s %10s %10s %10s  %s"
puts $out [format $format check group endpoints "without fill" "with fill" change loss gain mean "worst endpoint with fill"]
foreach row $table {
    puts $out [format $format {*}$row]
}
close $out
puts [format "fill_timing: %s net capacitance %.4f pF without fill, %.4f pF with it (%+.2f%%)" \
          $corner $cap_bare $cap_fill [expr {100.0 * ($cap_fill - $cap_bare) / $cap_bare}]]
foreach row $table {
    lassign $row role group count bare filled change loss gain mean pin
    puts "fill_timing: $corner $role $group: $count endpoints, worst $bare ns without fill, $filled ns with it ($change ns), largest loss $loss ns, largest gain $gain ns, mean $mean ns"
}
puts "fill_timing: wrote $summary_file and $out_dir/endpoints_$corner.tsv"

# Fail on negative slack
# The core's sign-off extraction leaves the fill out, so this check stands in
# for it.
if {$negative} {
    error "fill_timing: $negative endpoints have negative $delay slack with the fill"
}
puts "fill_timing: $corner PASS"
