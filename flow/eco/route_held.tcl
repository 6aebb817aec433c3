# Scratch route of the ECO's touched nets

set_thread_count $::env(THREADS)
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports

# Read the patched layout
# Read it from DEF, because making nets special on the database crashes the
# session.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $eco_dir/patched.def
set block [ord::get_db_block]
set instances [llength [$block getInsts]]

# Read the nets to route
set stream [open $eco_dir/touched.txt]
set touched [dict create]
foreach name [split [string trim [read $stream]] \n] {
    dict set touched $name 1
}
close $stream
puts "held: [dict size $touched] touched nets to route"

# Widen a held rule-net shape
# Special wires keep only the LEF spacing, so shapes of non-default rule nets
# are redrawn at the rule's spacing.
proc keep_clear {swire rule layer x0 y0 x1 y1} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL" || [$layer getName] eq "Metal1"} {
        return
    }
    set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    if {$extra > 0} {
        odb::dbSBox_create $swire $layer [expr {$x0 - $extra}] [expr {$y0 - $extra}] \
            [expr {$x1 + $extra}] [expr {$y1 + $extra}] NONE
        incr ::widened
    }
}

# Hold every other net
# The router moves regular wires, clock nets above all, but leaves special wires
# in place.
set widened 0
set special_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        lappend special_nets [$net getName]
    }
}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set boxes 0
set held_wires {}
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    lappend held_wires $swire
    set rule [$net getNonDefaultRule]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set origin [$via getBBox]
            set x [expr {[$box xMin] - [$origin xMin]}]
            set y [expr {[$box yMin] - [$origin yMin]}]
            odb::dbSBox_create $swire $via $x $y NONE
            if {$rule ne "NULL"} {
                foreach part [$via getBoxes] {
                    set layer [$part getTechLayer]
                    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                        keep_clear $swire $rule $layer [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]
                    }
                }
            }
        } else {
            set layer [$shape getTechLayer]
            odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            if {$rule ne "NULL"} {
                keep_clear $swire $rule $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held: $held nets made special, $boxes shapes, $widened widened to a non-default rule's spacing"

# Hold the fill
set stream [open $::env(CORE_FILL_RULES)]
set fill_rules [read $stream]
close $stream
set fill_space [dict create]
foreach {match layer value} [regexp -all -inline {"name":\s*"(\w+)"[^\}]*?"space_to_non_fill":\s*([0-9.]+)} $fill_rules] {
    dict set fill_space $layer [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}
set held_fill {}
foreach fill [$block getFills] {
    set layer [$fill getTechLayer]
    if {![dict exists $fill_space [$layer getName]]} {
        error "held: no fill spacing for [$layer getName] in $::env(CORE_FILL_RULES)"
    }
    set extra [expr {max(0, [dict get $fill_space [$layer getName]] - [$layer getSpacing])}]
    set box [$fill getRect]
    lappend held_fill [odb::dbObstruction_create $block $layer [expr {[$box xMin] - $extra}] \
        [expr {[$box yMin] - $extra}] [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}]]
    odb::dbFill_destroy $fill
}
puts "held: [llength $held_fill] fill squares as obstructions"

# Route the touched nets
# Cure antennas by metal alone, because a diode added here would not reach the
# ECO's database.
if {![info exists ::env(DETAILED_ROUTE_OPTIONS)]} {
    error "held: DETAILED_ROUTE_OPTIONS is unset"
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)
global_route -congestion_report_file $reports/eco_congestion_scratch.rpt
detailed_route -output_drc $reports/eco_drc_scratch.rpt -verbose 1 {*}$::env(DETAILED_ROUTE_OPTIONS) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# Split the router's markers
# Markers between held shapes and fill alone come from the widening and are
# dropped.
set stream [open $reports/eco_drc_scratch.rpt]
set markers [regexp -all -inline {violation type:[^\n]*\n(?:\t[^\n]*\n?)*} [read $stream]]
close $stream
set kept [open $reports/eco_drc.rpt w]
set dropped 0
foreach marker $markers {
    set sources [regexp -all -inline {net:(\S+)} $marker]
    set held_only 1
    foreach {match name} $sources {
        if {[dict exists $touched $name] || [lsearch -exact $special_nets $name] >= 0} {
            set held_only 0
        }
    }
    if {$held_only} {
        incr dropped
    } else {
        puts -nonewline $kept $marker
    }
}
close $kept
puts "held: [llength $markers] router markers, $dropped of them between held shapes and fill only"

# Check the cell count
if {[llength [$block getInsts]] != $instances} {
    error "held: the router changed the instance count from $instances to [llength [$block getInsts]]"
}

# Save the scratch routes
# Drop the held wires first, because only the touched nets are read back.
foreach swire $held_wires {
    odb::dbSWire_destroy $swire
}
foreach obstruction $held_fill {
    odb::dbObstruction_destroy $obstruction
}
write_def $eco_dir/held_routed.def
puts "held: written $eco_dir/held_routed.def"
