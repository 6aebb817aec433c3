# IR feed points against the pad ring

# Check the settings
foreach name {FEED_DATABASE FEED_CONFIG CHIP_SUPPLY_PADS} {
    if {![info exists ::env($name)]} {
        error "feed_points: setting $name is missing"
    }
}
foreach path [list $::env(FEED_DATABASE) $::env(FEED_CONFIG)] {
    if {![file readable $path]} {
        error "feed_points: $path is missing"
    }
}
read_db $::env(FEED_DATABASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "feed_points: pad ring of $::env(FEED_DATABASE)"

# Format one point
proc point {layer x y} {
    return [format {["%s", %.2f, %.2f]} $layer $x $y]
}

# Read the configured feed points
# Fail on any line this reader cannot take, because every sources element must
# be a point.
set config [open $::env(FEED_CONFIG)]
set section ""
set key ""
set text ""
set configured {}
foreach line [split [read $config] \n] {
    set line [regsub {\s*#.*$} $line ""]
    if {$key eq "" && [regexp {^\s*\[\[?([^\]]+)\]\]?\s*$} $line -> section]} {
        continue
    }
    if {$section ne "power"} {
        continue
    }
    if {$key eq ""} {
        if {![regexp {^\s*sources\.(\w+)\s*=\s*(.*)$} $line -> key text]} {
            continue
        }
    } else {
        append text " " $line
    }
    set depth [expr {[regexp -all {\[} $text] - [regexp -all {\]} $text]}]
    if {$depth > 0} {
        continue
    }
    set body [string trim $text]
    if {![regexp {^\[(.*)\]$} $body -> inner]} {
        error "feed_points: sources.$key is not an array: $body"
    }
    set pattern {\[\s*"(\w+)"\s*,\s*(-?[0-9.]+)\s*,\s*(-?[0-9.]+)\s*\]}
    set rest [string trim [regsub -all $pattern $inner ""] " ,"]
    if {$rest ne ""} {
        error "feed_points: sources.$key holds an element that is no point: $rest"
    }
    foreach {all layer x y} [regexp -all -inline $pattern $inner] {
        dict lappend configured $key [point $layer $x $y]
    }
    set key ""
}
close $config
if {$key ne ""} {
    error "feed_points: sources.$key is not closed"
}
if {[dict size $configured] == 0} {
    error "feed_points: $::env(FEED_CONFIG) has no \[power\] sources"
}

# Find each supply pad's rail
set ring_layers {TopMetal2 TopMetal1}
set die [$block getDieArea]
set derived {}
set pads 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad] || ![dict exists $::env(CHIP_SUPPLY_PADS) [$master getName]]} {
        continue
    }
    set supply [$inst findITerm [dict get $::env(CHIP_SUPPLY_PADS) [$master getName]]]
    if {$supply eq "NULL" || [$supply getNet] eq "NULL"} {
        error "feed_points: [$inst getName] has no supply net"
    }
    set net [$supply getNet]
    set box [$inst getBBox]
    set below [expr {[$box yMin] - [$die yMin]}]
    set above [expr {[$die yMax] - [$box yMax]}]
    set inner [expr {$below < $above ? [$box yMax] : [$box yMin]}]
    set depth [$box getDY]

    set rail ""
    set transform [$inst getTransform]
    foreach layer $ring_layers {
        foreach mpin [[$supply getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne $layer} {
                    continue
                }
                set rect [$geometry getBox]
                $transform apply $rect
                set edge [expr {$below < $above ? [$rect yMax] : [$rect yMin]}]
                if {abs($edge - $inner) < $depth / 2} {
                    set rail [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
        if {$rail ne ""} {
            break
        }
    }
    if {$rail eq ""} {
        error "feed_points: [$inst getName] has no [$net getName] rail on [join $ring_layers { or }]"
    }
    lassign $rail layer rail_x0 rail_y0 rail_x1 rail_y1

    # Take the rail's straps
    set middle [expr {($rail_y0 + $rail_y1) / 2}]
    set found 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getWireShapeType] ne "STRIPE" || [[$wire getTechLayer] getName] ne $layer} {
                continue
            }
            if {[$wire xMin] < $rail_x0 || [$wire xMax] > $rail_x1 || [$wire yMin] > $middle || [$wire yMax] < $middle} {
                continue
            }
            set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
            set y [expr {($rail_y0 + $rail_y1) / 2.0 / $dbu}]
            dict lappend derived [$net getName] [point $layer $x $y]
            incr found
        }
    }
    if {$found == 0} {
        error "feed_points: no strap leaves the rail of [$inst getName]"
    }
    puts "feed_points: [$inst getName] feeds [$net getName] through $found straps"
    incr pads
}
if {$pads == 0} {
    error "feed_points: no supply pad in $::env(FEED_DATABASE)"
}

# Compare both lists
set misses 0
foreach net [lsort -unique [concat [dict keys $configured] [dict keys $derived]]] {
    set have [expr {[dict exists $configured $net] ? [dict get $configured $net] : {}}]
    set want [expr {[dict exists $derived $net] ? [dict get $derived $net] : {}}]
    puts "feed_points: $net: [llength $have] configured, [llength $want] at the pad ring"
    foreach item [lsort $have] {
        if {[set index [lsearch -exact $want $item]] < 0} {
            puts "feed_points: $net: $item is configured but lies on no pad strap"
            incr misses
        } else {
            set want [lreplace $want $index $index]
        }
    }
    foreach item [lsort $want] {
        puts "feed_points: $net: $item at the pad ring is not configured"
        incr misses
    }
}

# Print the needed lists
if {$misses} {
    foreach net [lsort [dict keys $derived]] {
        puts "feed_points: pad ring sources.$net = \[[join [dict get $derived $net] {, }]\]"
    }
    puts "feed_points: $misses differences: FAIL"
    exit 1
}
puts "feed_points: $::env(FEED_CONFIG) matches the pad ring: PASS"
