# Floorplan and scan targets

# Set the targets
set target_chains 8
set target_utilisation [expr {[info exists ::env(TARGET_UTILISATION)] ? $::env(TARGET_UTILISATION) : 56}]
set target_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# Read the placed core
set core_dir $::env(CORE_DIR)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
foreach name {CORE_UTILISATION PLACED_UTILISATION_MAX MACRO_HALO BANK_MACRO SLICE_MACRO
              SCAN_CHAINS MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)]} {
        error "check: setting $name is missing"
    }
}
if {![file exists $core_dir/$stage.odb]} {
    error "check: $core_dir/$stage.odb is missing"
}
read_db $core_dir/$stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
puts "check: $core_dir/$stage.odb"

set passed 0
set failed 0
proc verdict {ok text} {
    if {$ok} {
        incr ::passed
        puts "check: pass  $text"
    } else {
        incr ::failed
        puts "check: FAIL  $text"
    }
}
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Check the settings
verdict [expr {$::env(SCAN_CHAINS) == $target_chains}] "the flow stitches $::env(SCAN_CHAINS) chains, target $target_chains"
verdict [expr {$::env(CORE_UTILISATION) == $target_utilisation}] \
    "the flow sizes the core at $::env(CORE_UTILISATION)%, target $target_utilisation%"
verdict [expr {$::env(MIN_ROUTING_LAYER) in $target_layers && $::env(MAX_ROUTING_LAYER) in $target_layers}] \
    "routing layers $::env(MIN_ROUTING_LAYER)..$::env(MAX_ROUTING_LAYER) within Metal1..TopMetal1"

# Check the utilisation
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict [expr {$utilisation >= $target_utilisation && $utilisation <= $::env(PLACED_UTILISATION_MAX)}] \
    [format "utilisation %.1f%% within %s..%s%%" $utilisation $target_utilisation $::env(PLACED_UTILISATION_MAX)]
verdict [expr {abs([um [$core dx]] - [um [$core dy]]) < 4.0}] \
    [format "core %.2f x %.2f um is square" [um [$core dx]] [um [$core dy]]]

# Check the macros
# Banks sit in the north (R0 rows over MX rows), the slice-buffer pair in the
# south (SB0 R0 over SB1 MX).
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set banks 0
set slices 0
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq $::env(BANK_MACRO) && [regexp {u_bank([0-7])} $name -> number]} {
        incr banks
        set row [expr {$number / 2}]
        set expected [lindex {R0 MX R0 MX} $row]
        verdict [expr {[$inst getOrient] eq $expected && [$box yMin] > $core_middle}] \
            "bank $number is $expected in the north ([$inst getOrient])"
    } elseif {$master eq $::env(SLICE_MACRO) && [regexp {u_sb([01])} $name -> number]} {
        incr slices
        set expected [lindex {R0 MX} $number]
        verdict [expr {[$inst getOrient] eq $expected && [$box yMax] < $core_middle}] \
            "slice buffer $number is $expected in the south ([$inst getOrient])"
    } else {
        verdict 0 "macro $name ($master) is not in the plan"
    }
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "macro $name is fixed"
}
verdict [expr {$banks == 8 && $slices == 2}] "8 banks and 2 slice buffers ($banks, $slices)"

# Check the macro keep-outs
set halo [expr {round($::env(MACRO_HALO) * $dbu) - 1}]
set intrusions 0
foreach inst $macros {
    set box [$inst getBBox]
    set keep_x0 [expr {[$box xMin] - $halo}]
    set keep_y0 [expr {[$box yMin] - $halo}]
    set keep_x1 [expr {[$box xMax] + $halo}]
    set keep_y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $keep_x1 && [$row_box xMax] > $keep_x0 &&
            [$row_box yMin] < $keep_y1 && [$row_box yMax] > $keep_y0} {
            incr intrusions
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set cell_box [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cell_box xMin] < [$box xMax] + $halo && [$cell_box xMax] > [$box xMin] - $halo &&
            [$cell_box yMin] < [$box yMax] + $halo && [$cell_box yMax] > [$box yMin] - $halo} {
            incr intrusions
        }
    }
}
verdict [expr {$intrusions == 0}] "no row or cell within $::env(MACRO_HALO) um of a macro ($intrusions)"

# Check the pin sides
# West holds both links, east the output link and host_clk, south the rest.
set die [$block getDieArea]
set wrong_side 0
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pin_count
    if {[string match lk* $name]} {
        set side west
    } elseif {[string match out_* $name] || $name eq "host_clk"} {
        set side east
    } else {
        set side south
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set at_side [dict create \
        west [expr {[$box xMin] == [$die xMin]}] \
        east [expr {[$box xMax] == [$die xMax]}] \
        south [expr {[$box yMin] == [$die yMin]}]]
    if {![dict get $at_side $side]} {
        incr wrong_side
        puts "check: $name is not on the $side side"
    }
}
verdict [expr {$pin_count == 39 && $wrong_side == 0}] "39 signal pins on their sides ($pin_count, $wrong_side misplaced)"

# Check the routing layers
# TopMetal2 is the chip's supply layer, so signals stop at TopMetal1.
set top_supply 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                incr top_supply
            }
        }
    }
}
verdict [expr {$top_supply == 0}] "no core wire on TopMetal2 ($top_supply)"

# Trace the scan chains
set flops {}
set plain 0

# Check the spare flops
# A spare that an ECO has used must be chained.
proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
proc spare_flop {inst} {
    if {![string match spare_* [$inst getName]]} {
        return 0
    }
    foreach pin {D SCD SCE} {
        if {![tied [$inst findITerm $pin]]} {
            return 0
        }
    }
    set q [[$inst findITerm Q] getNet]
    return [expr {$q eq "NULL" || [llength [$q getITerms]] + [llength [$q getBTerms]] == 1}]
}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [spare_flop $inst]} {
        incr spare_flops
    } elseif {[$master findMTerm SCD] ne "NULL"} {
        dict set flops [$inst getName] 0
    } elseif {[$master isSequential] && ![$master isBlock] &&
              ![string match *dll* [$master getName]] && ![string match *gcp* [$master getName]]} {
        incr plain
    }
}
verdict [expr {$plain == 0}] "every flop is a scan flop ($plain plain)"
proc from_port {net port} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
}
proc port_of {net} {
    while {[llength [$net getBTerms]] == 0} {
        set next ""
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
                set next [[[$iterm getInst] findITerm X] getNet]
            }
        }
        if {$next eq ""} {
            return "?"
        }
        set net $next
    }
    # Drop the DEF escapes
    return [string map {\\ ""} [[lindex [$net getBTerms] 0] getName]]
}
proc scan_next {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match *dll* $master]) ||
            ($pin eq "A1" && [string match *mux* $master] && [from_port [[$inst findITerm S] getNet] scan_en])} {
            lappend found $iterm
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
                  [string match sg13g2_dlygate* $master]} {
            foreach out_iterm [$inst getITerms] {
                if {[$out_iterm isOutputSignal] && [$out_iterm getNet] ne "NULL"} {
                    lappend found {*}[scan_next [$out_iterm getNet]]
                }
            }
        }
    }
    return $found
}
proc clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return "?"
        }
        set master [[$driver getMaster] getName]
        if {[string match *slgcp* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return [$driver getName]
        }
    }
}
set chains 0
set lengths {}
set unguarded 0
set first_stage_exits 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set input [expr {$chain < 6 ? "lk0_d\[$chain\]" : "lk1_d\[[expr {$chain - 6}]\]"}]
    set output "out_d\[$chain\]"
    set net [[$block findBTerm $input] getNet]
    set length 0
    set reached ""
    set last ""
    set last_root ""
    set latched 0
    while {$reached eq ""} {
        set next [scan_next $net]
        if {[llength $next] != 1} {
            puts "check: chain $chain forks or stops after $length flops at [$net getName]"
            break
        }
        set inst [[lindex $next 0] getInst]
        set pin [[[lindex $next 0] getMTerm] getName]
        if {$pin ne "SCD" && [string match *stage1* $last]} {
            incr first_stage_exits
            puts "check: chain $chain leaves a domain at the synchroniser first stage $last"
        }
        if {$pin eq "A1"} {
            set reached [port_of [[$inst findITerm X] getNet]]
            break
        }
        if {$pin eq "SCD"} {
            if {[dict get $flops [$inst getName]]} {
                puts "check: chain $chain meets [$inst getName] twice"
                break
            }
            dict set flops [$inst getName] 1
            incr length
            set last [$inst getName]
            set root [clock_root [[$inst findITerm CLK] getNet]]
            if {$last_root ne "" && $root ne $last_root && !$latched} {
                incr unguarded
                puts "check: chain $chain enters $root at $last with no lockup latch"
            }
            set last_root $root
            set latched 0
        } else {
            set latched 1
        }
        set net [[$inst findITerm Q] getNet]
    }
    verdict [expr {$reached eq $output}] "chain $chain runs from $input to $output over $length flops"
    if {$reached eq $output} {
        incr chains
        lappend lengths $length
    }
}
verdict [expr {$first_stage_exits == 0}] "no chain leaves a domain at a synchroniser first stage ($first_stage_exits)"
verdict [expr {$unguarded == 0}] "a lockup latch at every change of clock domain ($unguarded missing)"
set unchained 0
dict for {name on_chain} $flops {
    if {!$on_chain} {
        incr unchained
    }
}
verdict [expr {$chains == $target_chains && $unchained == 0}] \
    "$target_chains chains hold every scan flop ($chains chains, $unchained flops left out, $spare_flops tied spares apart)"
if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    verdict [expr {$spread <= 0.02 * [tcl::mathfunc::max {*}$lengths]}] "chains balanced within 2% (lengths $lengths)"
}

# Print the verdict
puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
