# Cross-die bus plan

# Check the settings
# Without BUS_SPEF the wires are estimated from global routes.
foreach name {BUS_DATABASE BUS_DOC SLOW_LIB_FILES SDC_FILE RC_FILE MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)]} {
        error "bus_plan: setting $name is missing"
    }
}
set database $::env(BUS_DATABASE)
set spef [expr {[info exists ::env(BUS_SPEF)] ? $::env(BUS_SPEF) : ""}]
foreach path [list $database {*}$::env(SLOW_LIB_FILES) $::env(SDC_FILE) $::env(RC_FILE)] {
    if {![file readable $path]} {
        error "bus_plan: $path is missing"
    }
}
if {$spef ne "" && ![file readable $spef]} {
    error "bus_plan: $spef is missing"
}

# List the buses by hop
set buses {
    A "Link receivers to the banks" {u_merge/wr_*} {
        "receivers to merge register" {u_lrx0/u_fifo/storage* u_lrx1/u_fifo/storage*} {u_merge/merge_hit*}
        "merge to station" {u_merge/*} {u_merge/wr_*}
        "station to bank inputs" {u_merge/wr_*} {u_banks/*}
        "bank inputs to SRAMs" {u_banks/*} {u_banks/u_bank*/u_mem/A_*}
    }
    B "Banks to the sort" {u_banks/rd_data*} {
        "SRAMs to capture" {u_banks/u_bank*/u_mem} {u_banks/bank_regs*capture*}
        "capture to read data" {u_banks/bank_regs*capture*} {u_banks/rd_data*}
        "read data to sort" {u_banks/rd_data*} {u_sort/*}
    }
    C "Slice buffers to the east pads" {} {
        "SRAMs to capture" {u_sbuf/u_sb0/u_mem u_sbuf/u_sb1/u_mem} {u_sbuf/gen_memory*}
        "capture to output queue" {u_sbuf/gen_memory*} {u_sbuf/fifo_hit*}
        "slice buffers to scanner" {u_sbuf/fifo_hit*} {u_coinc/*}
        "scanner to framer" {u_coinc/*} {u_framer/*}
        "framer to pads" {u_framer/*} {out_d[*] out_frame}
    }
}

# Read the slow core
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
# Read the extra constraints
if {[info exists ::env(CORE_EXTRA_SDC)]} {
    foreach constraints $::env(CORE_EXTRA_SDC) {
        if {![file exists $constraints]} {
            error "bus_plan: no file $constraints"
        }
        read_sdc $constraints
    }
}
source $::env(RC_FILE)
puts "bus_plan: [$block getName] from $database, [llength [$block getInsts]] instances"

# Detect a routed core
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Detect a built clock tree
set largest 0
foreach pin [all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
        set largest [expr {max($largest, [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])}]
    }
}
set clocks [expr {$largest > 64 ? "ideal" : "propagated"}]
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# Extract or estimate the wires
if {!$routed} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
    global_route -allow_congestion
}
if {$spef ne ""} {
    read_spef $spef
    set wires "extracted ([file tail $spef])"
} elseif {$routed} {
    estimate_parasitics -placement
    set wires "estimated from placement"
} else {
    estimate_parasitics -global_routing
    set wires "estimated from global routes"
}
set source_kind [expr {$routed ? "routing" : "placement"}]
puts "bus_plan: wires from $source_kind, parasitics $wires, $clocks clocks"

# Collect registers and SRAMs
set sequential {}
foreach cell [all_registers -cells] {
    lappend sequential [get_full_name $cell] $cell
}
proc launch_cells {patterns} {
    set found {}
    foreach {name cell} $::sequential {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $cell
                break
            }
        }
    }
    return $found
}
proc capture_objects {patterns} {
    set ports [get_ports -quiet $patterns]
    if {[llength $ports]} {
        return $ports
    }
    set pins {}
    foreach pattern $patterns {
        if {[string match */A_* $pattern]} {
            set cells [launch_cells [list [file dirname $pattern]]]
            foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
                if {![get_property $pin is_clock] && [string match $pattern [get_full_name $pin]]} {
                    lappend pins $pin
                }
            }
            return $pins
        }
    }
    return [launch_cells $patterns]
}

# Place a pin in um
proc pin_place {pin} {
    set port [$::block findBTerm [get_full_name $pin]]
    if {$port ne "NULL"} {
        set box [$port getBBox]
    } else {
        set box [[sta::sta_to_db_pin $pin] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Measure wire by layer
# Global routes count each guide along its longer side.
proc net_layers {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
        }
    } else {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
        }
    }
    return $lengths
}

# Measure one hop
proc measure_hop {from to} {
    set launches [launch_cells $from]
    set captures [capture_objects $to]
    if {[llength $launches] == 0 || [llength $captures] == 0} {
        error "bus_plan: no cell matches $from or $to"
    }
    set ends [find_timing_paths -path_delay max -from $launches -to $captures \
                  -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        error "bus_plan: no path from $from to $to"
    }
    set worst_slack 1e30
    set longest 0.0
    set repeaters {}
    set delays {}
    set nets {}
    set endpoints 0
    set most_repeaters 0
    foreach end $ends {
        set endpoint [$end pin]
        if {[$::block findBTerm [get_full_name $endpoint]] eq "NULL"
            && [get_property $endpoint lib_pin_name] in {SCD SCE RESET_B SET_B}} {
            continue
        }
        incr endpoints
        set worst_slack [expr {min($worst_slack, [$end slack])}]
        set length 0.0
        set previous {}
        set on_path 0
        foreach point [$end points] {
            set pin [$point pin]
            set name [get_full_name $pin]
            set port [expr {[$::block findBTerm $name] ne "NULL"}]
            set direction [get_property $pin direction]
            set drives [expr {$port ? $direction eq "input" : $direction eq "output"}]
            if {$drives} {
                set previous $pin
                continue
            }
            if {$previous ne ""} {
                set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
                set wire [$net getWire]
                if {$wire ne "NULL" && $::routed} {
                    set length [expr {$length + double([$wire getLength]) / $::dbu}]
                } else {
                    lassign [pin_place $previous] x0 y0
                    lassign [pin_place $pin] x1 y1
                    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
                }
                dict set nets [$net getName] $net
                set previous {}
            }
            if {$port} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                dict set repeaters [get_full_name $cell] 1
                incr on_path
            } elseif {[string match sg13g2_dly* $master]} {
                dict set delays [get_full_name $cell] 1
            }
        }
        set longest [expr {max($longest, $length)}]
        set most_repeaters [expr {max($most_repeaters, $on_path)}]
    }
    set layers {}
    dict for {name net} $nets {
        dict for {layer length} [net_layers $net] {
            dict incr layers $layer $length
        }
    }
    if {$endpoints == 0} {
        error "bus_plan: no data path from $from to $to"
    }
    return [dict create endpoints $endpoints slack [expr {1e9 * $worst_slack}] length $longest \
                repeaters [dict size $repeaters] per_bit $most_repeaters delays [dict size $delays] layers $layers]
}

# Format the layer shares
proc layer_text {layers} {
    set total 0
    dict for {layer length} $layers {
        incr total $length
    }
    if {$total == 0} {
        return "none"
    }
    set parts {}
    foreach {layer length} [lsort -stride 2 -index 1 -integer -decreasing $layers] {
        set share [expr {round(100.0 * $length / $total)}]
        if {$share >= 1} {
            lappend parts "$layer $share%"
        }
    }
    return [join $parts ", "]
}

# Measure every bus
set summary_rows {}
set hop_rows {}
foreach {letter title station_patterns hops} $buses {
    set stations [llength [launch_cells $station_patterns]]
    set station_groups [expr {[llength $station_patterns] && $stations == 0 ? -1 : [llength $station_patterns]}]
    if {$station_groups < 0} {
        error "bus_plan: bus $letter has no station cell matching $station_patterns"
    }
    set bus_length 0.0
    set bus_repeaters 0
    set bus_delays 0
    set bus_slack 1e30
    set bus_layers {}
    foreach {name from to} $hops {
        set hop [measure_hop $from $to]
        set bus_length [expr {$bus_length + [dict get $hop length]}]
        incr bus_repeaters [dict get $hop repeaters]
        incr bus_delays [dict get $hop delays]
        set bus_slack [expr {min($bus_slack, [dict get $hop slack])}]
        dict for {layer length} [dict get $hop layers] {
            dict incr bus_layers $layer $length
        }
        lappend hop_rows [list $letter $name [dict get $hop endpoints] [format %.0f [dict get $hop length]] \
                              [layer_text [dict get $hop layers]] [dict get $hop repeaters] [dict get $hop per_bit] \
                              [dict get $hop delays] [format %.3f [dict get $hop slack]]]
        puts [format "bus_plan: %s %s: %d endpoints, %.0f um, %d repeaters, %d delay cells, slack %.3f ns" \
                  $letter $name [dict get $hop endpoints] [dict get $hop length] [dict get $hop repeaters] \
                  [dict get $hop delays] [dict get $hop slack]]
    }
    set station_text [expr {$station_groups ? "$station_groups ($stations registers: [join $station_patterns {, }])" : "none"}]
    lappend summary_rows [list $letter $title [format %.0f $bus_length] [layer_text $bus_layers] $station_text \
                              $bus_repeaters $bus_delays [format %.3f $bus_slack]]
}

# Write the bus plan
proc list_table {out title widths header rows} {
    puts $out ".. list-table:: $title"
    puts $out "   :header-rows: 1"
    puts $out "   :widths: $widths"
    puts $out ""
    foreach row [concat [list $header] $rows] {
        set first 1
        foreach cell $row {
            puts $out [expr {$first ? "   * - $cell" : "     - $cell"}]
            set first 0
        }
    }
    puts $out ""
}
set estimate [expr {$routed ? "" : " (estimate from placement)"}]
set out [open $::env(BUS_DOC) w]
set title [expr {[info exists ::env(BUS_TITLE)] ? $::env(BUS_TITLE) : "Bus plan"}]
set target [expr {[info exists ::env(BUS_TARGET)] ? $::env(BUS_TARGET) : "checks-bus-plan"}]
puts $out ".. Generated by scripts/bus_plan.tcl (make $target); do not edit."
puts $out ""
puts $out $title
puts $out [string repeat = [string length $title]]
puts $out ""
puts $out "Every hit crosses the core three times: from the link receivers to the bank"
puts $out "array, from the banks to the counting sort, and from the slice buffers to the"
puts $out "east pads. This plan gives each of these buses its length, its layers, its"
puts $out "stations, its repeaters and its worst slack at the slow corner, measured on"
puts $out "the core's database."
puts $out ""
puts $out "The figures come from the core's database after $source_kind ($database), with"
puts $out "parasitics $wires, $clocks clocks, mode func at the slow corner"
puts $out "(1.08 V, 125 C) with 5% derate."
if {!$routed} {
    puts $out "Lengths are estimates: each net counts the distance between its pins, and"
    puts $out "layers are those of the global routes."
} else {
    puts $out "Lengths count the routed wire of every net on the longest bit's path."
}
puts $out ""
puts $out "Buses"
puts $out "-----"
puts $out ""
puts $out "A bus's length is the sum over its hops of the longest path, its layers are"
puts $out "shares of the wire of all its nets, and its repeaters are the buffers and"
puts $out "inverters on its worst paths. Delay cells for hold are counted apart."
puts $out ""
list_table $out "Cross-die buses" "4 18 10 26 18 8 8 8" \
    [list Bus Path "Length (um)$estimate" Layers Stations Repeaters "Delay cells" "Worst slack (ns)"] $summary_rows
puts $out "Hops"
puts $out "----"
puts $out ""
puts $out "Each hop runs from one register stage to the next. Endpoints are the data"
puts $out "pins that it reaches, scan and reset pins left out. Each endpoint gives its"
puts $out "worst path, which may run through the control logic of the stage, and per"
puts $out "path is the most repeaters on one of them."
puts $out ""
list_table $out "Hops of each bus" "4 18 8 10 28 8 6 8 10" \
    [list Bus Hop Endpoints "Length (um)$estimate" Layers Repeaters "Per path" "Delay cells" "Slack (ns)"] $hop_rows
close $out
puts "bus_plan: wrote $::env(BUS_DOC)"
