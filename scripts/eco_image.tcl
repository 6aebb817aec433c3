# ECO picture

# Find a DEF name
proc def_name {name} {
    return [string map {/ \\/ [ \\[ ] \\]} $name]
}
proc find_named {kind name} {
    set object [$::block find$kind $name]
    if {$object eq "NULL"} {
        set object [$::block find$kind [def_name $name]]
    }
    if {$object eq "NULL"} {
        error "no [string tolower $kind] $name in the DEF"
    }
    return [$object getName]
}

# Run inside one catch
# The viewer outlives a failing script until the time limit, so every error ends
# the session.
if {[catch {
    set core_dir $::env(CORE_DIR)
    set changes_file $::env(ECO_CHANGES)
    set image $::env(IMAGE_FILE)

    # Read the ECO's changes
    set spares {}
    set touched {}
    set others {}
    set changes [open $changes_file]
    while {[gets $changes line] >= 0} {
        if {[regexp {^spare\s+\S+\s+(\S+)\s} $line -> name]} {
            lappend spares $name
        } elseif {[regexp {^[0-9]+ nets touched: (.*)$} $line -> names]} {
            set touched $names
        } elseif {[regexp {^route: [0-9]+ other nets rerouted by the router: (.*)$} $line -> names]} {
            set others $names
        } elseif {[regexp {^route: 0 other nets rerouted} $line]} {
            set others {}
        }
    }
    close $changes
    if {[llength $spares] == 0 || [llength $touched] == 0} {
        error "no used spares or touched nets in $changes_file"
    }
    puts "image: [llength $spares] used spares, [llength $touched] touched nets, [llength $others] other rerouted nets"

    # Read the layout
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_def $core_dir/final.def
    set block [ord::get_db_block]
    puts "image: read $core_dir/final.def"

    # Dim the core
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Scale bar" visible true

    # Highlight the change
    foreach name $touched {
        gui::highlight_net [find_named Net $name] 0
    }
    foreach name $others {
        gui::highlight_net [find_named Net $name] 1
    }
    foreach name $spares {
        gui::highlight_inst [find_named Inst $name] 4
    }

    # Label the spare clusters
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set clusters {}
    foreach name $spares {
        regexp {^(spare_[a-z0-9]+_[0-9]+)_} $name -> cluster
        dict lappend clusters $cluster [$block findInst [find_named Inst $name]]
    }
    dict for {cluster insts} $clusters {
        set x 0.0
        set y 0.0
        foreach inst $insts {
            lassign [$inst getLocation] inst_x inst_y
            add_label -position [list [expr {double($inst_x) / $dbu}] [expr {double($inst_y) / $dbu}]] \
                -anchor "center" -color red -size 12 "+"
            set x [expr {$x + double($inst_x) / $dbu / [llength $insts]}]
            set y [expr {$y + double($inst_y) / $dbu / [llength $insts]}]
        }
        # Label the side with room
        set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
        if {$x > $width / 2} {
            add_label -position [list [expr {$x - 25}] $y] -anchor "right center" -color red -size 14 \
                "$cluster: [llength $insts] used"
        } else {
            add_label -position [list [expr {$x + 25}] $y] -anchor "left center" -color red -size 14 \
                "$cluster: [llength $insts] used"
        }
        puts "image: $cluster at ([format %.1f $x], [format %.1f $y]) um, [llength $insts] used spares"
    }

    # Add the key
    set die [$block getDieArea]
    set width [expr {double([$die xMax]) / $dbu}]
    set height [expr {double([$die yMax]) / $dbu}]
    set key [list \
        green "[llength $touched] nets touched by the ECO" \
        yellow "[llength $others] other nets rerouted by the router" \
        red "[llength $spares] used spares"]
    set line 0
    foreach {color text} $key {
        add_label -position [list 20 [expr {120 - 45 * $line}]] -anchor "left center" -color $color -size 14 $text
        incr line
    }

    # Save the picture
    # The viewer writes only to a full path.
    file delete $image
    save_image -area [list 0 0 $width $height] -resolution [expr {$width / 900}] [file normalize $image]
    if {![file exists $image]} {
        error "$image was not written"
    }
    puts "image: written $image"
} message]} {
    puts "Error: image: $message"
    exit 1
}
exit
