# Pile-up veto ECO stage

set ::clock_tree_built 1
set stage_input final
source flow/core/open_scenes.tcl
set eco_dir $::env(ECO_DIR)

# Check the router options
foreach name {EXTRACT_OPTIONS DETAILED_ROUTE_OPTIONS} {
    if {![info exists ::env($name)]} {
        error "eco: $name is unset"
    }
}

set reports $eco_dir/reports
file mkdir $reports
set report [open $reports/eco_changes.txt w]
proc note {text} {
    puts "eco: $text"
    puts $::report $text
}

# Look up names and places
proc plain {name} {
    return [string map {\\ ""} $name]
}
proc find_inst {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [plain [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] instances match $pattern, not one"
    }
    return [lindex $found 0]
}
proc place {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}
proc distance {a b} {
    lassign [place $a] ax ay
    lassign [place $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc um {value} {
    return [format %.2f [expr {$value / double($::dbu)}]]
}
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [plain [$inst getName]] has no pin $pin"
    }
    return [$iterm getNet]
}
proc fanout {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}

# Find the clock root
proc clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            error "eco: clock net [plain [$net getName]] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *slgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match *buf* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [plain [$inst getName]]
        }
    }
}

# Find a register's gate enable
proc gate_enable {inst} {
    set net [pin_net $inst CLK]
    while {1} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            error "eco: no clock gate above [plain [$inst getName]]"
        }
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        if {[string match *slgcp* $master] || [string match *lgcp* $master]} {
            return [pin_net $gate GATE]
        } elseif {[string match *buf* $master]} {
            set net [pin_net $gate A]
        } else {
            error "eco: [plain [$inst getName]] is clocked through $master, not a clock gate"
        }
    }
}

# Test a spare for use
# A spare is free while every signal input is on its cluster's tie net and its
# output drives nothing.
proc spare_free {inst} {
    set name [plain [$inst getName]]
    if {![regexp {^(spare_[a-z0-9]+_[0-9]+)_} $name -> cluster]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {[$mterm getName] ne "CLK"} {
            if {$net eq "NULL" || ![string match "${cluster}_*" [plain [$net getName]]]} {
                return 0
            }
        }
    }
    return 1
}
set used_spares {}
proc nearest_spare {master near {root ""}} {
    set best ""
    set best_distance ""
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master || [lsearch -exact $::used_spares $inst] >= 0 ||
            ![spare_free $inst]} {
            continue
        }
        if {$root ne "" && [clock_root [pin_net $inst CLK]] ne $root} {
            continue
        }
        set d [distance $inst $near]
        if {$best eq "" || $d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "eco: no free $master [expr {$root eq "" ? "" : "on $root "}]left"
    }
    lappend ::used_spares $best
    return $best
}

# Track the connections
set touched {}
proc touch {net} {
    if {$net ne "NULL" && [lsearch -exact $::touched $net] < 0} {
        lappend ::touched $net
    }
}
proc join_net {inst pin net} {
    set iterm [$inst findITerm $pin]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    touch $old
    if {$old ne "NULL"} {
        set old_keep [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_keep
    }
    set new_keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $new_keep
    $inst setDoNotTouch $keep
    touch $net
    puts $::report [format "  %s/%s: %s -> %s" [plain [$inst getName]] $pin \
        [expr {$old eq "NULL" ? "-" : [plain [$old getName]]}] [plain [$net getName]]]
}
proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco: net $name exists"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

# Find the joined logic
set shift_bit [find_inst {u_ring/shift_register\[55\]$*}]
set shadow_ref [find_inst {u_ring/shadow\[54\]$*}]
set config_ref [find_inst {u_ring/configuration\[0\]$*}]
set veto_flop [find_inst {u_coinc/window_veto\[7\]$*}]
set pileup_flop [find_inst {u_coinc/window_hit\[7\]\[0\]$*}]
set load_accept [gate_enable $shadow_ref]
set load_event [gate_enable $config_ref]
if {$load_accept eq $load_event} {
    error "eco: the shadow and configuration clock gates share an enable"
}
set ring_root [clock_root [pin_net $shadow_ref CLK]]
set core_root [clock_root [pin_net $veto_flop CLK]]
if {[clock_root [pin_net $config_ref CLK]] ne $core_root} {
    error "eco: configuration and scanner are on different clocks"
}
note "load_accept: [plain [$load_accept getName]], load_event: [plain [$load_event getName]]"
note "clocks: shadow bit on $ring_root, configuration bit on $core_root"

# Pick the spares
set flop_master $::env(ECO_SPARE_FLOP)
set shadow_flop [nearest_spare $flop_master $shift_bit $ring_root]
set shadow_mux [nearest_spare sg13g2_mux2_1 $shadow_flop]
set config_flop [nearest_spare $flop_master $veto_flop $core_root]
set config_mux [nearest_spare sg13g2_mux2_1 $config_flop]
set veto_and [nearest_spare sg13g2_and2_1 $veto_flop]
set veto_or [nearest_spare sg13g2_or2_1 $veto_flop]

# Find a chain slot
proc chain_slot {flop root} {
    set best ""
    set best_distance ""
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master findMTerm SCD] eq "NULL" || [lsearch -exact $::used_spares $inst] >= 0 ||
            [string match spare_* [plain [$inst getName]]]} {
            continue
        }
        set q [pin_net $inst Q]
        if {$q eq "NULL"} {
            continue
        }
        set next ""
        set scan_loads 0
        foreach iterm [$q getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                incr scan_loads
                set next [$iterm getInst]
            }
        }
        if {$scan_loads != 1 || [string match spare_* [plain [$next getName]]]} {
            continue
        }
        if {[clock_root [pin_net $inst CLK]] ne $root || [clock_root [pin_net $next CLK]] ne $root} {
            continue
        }
        if {[fanout [pin_net $inst SCE]] >= $::env(ECO_MAX_FANOUT)} {
            continue
        }
        set d [distance $inst $flop]
        if {$best eq "" || $d < $best_distance} {
            set best [list $inst $next]
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "eco: no chain register on $root for [plain [$flop getName]]"
    }
    return $best
}

# Find a free reset net
proc reset_net {flop pattern} {
    set best ""
    set best_distance ""
    foreach inst [$::block getInsts] {
        if {![string match $pattern [plain [$inst getName]]] || [$inst findITerm RESET_B] eq "NULL"} {
            continue
        }
        set net [pin_net $inst RESET_B]
        if {$net eq "NULL" || [fanout $net] >= $::env(ECO_MAX_FANOUT)} {
            continue
        }
        set d [distance $inst $flop]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "eco: no reset net of $pattern with room near [plain [$flop getName]]"
    }
    return $best
}

# Start the incremental route
global_route -start_incremental

# Connect the shadow bit
# D = load_accept ? sr[55] : Q on the ring clock, reset by the ring's reset.
puts $report "Connections"
set shadow_q [new_net eco_shadow_pileup]
set shadow_d [new_net eco_shadow_pileup_d]
join_net $shadow_flop Q $shadow_q
join_net $shadow_mux A0 $shadow_q
join_net $shadow_mux A1 [pin_net $shift_bit Q]
join_net $shadow_mux S $load_accept
join_net $shadow_mux X $shadow_d
join_net $shadow_flop D $shadow_d
join_net $shadow_flop RESET_B [reset_net $shadow_flop {u_ring/shadow[[]*}]

# Connect the configuration bit
# D = load_event ? shadow : Q on the core clock, reset by the core's reset.
set config_q [new_net eco_pileup_veto]
set config_d [new_net eco_pileup_veto_d]
join_net $config_flop Q $config_q
join_net $config_mux A0 $config_q
join_net $config_mux A1 $shadow_q
join_net $config_mux S $load_event
join_net $config_mux X $config_d
join_net $config_flop D $config_d
join_net $config_flop RESET_B [reset_net $config_flop {u_coinc/*}]

# Repeat the long branches
# A branch past ECO_REPEATER_REACH gets a spare buffer beside its driver, so the
# driver's own net keeps its release 1.1 loads.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: net [plain [$net getName]] has no driver"
}
proc repeat_branch {net inst pin name} {
    set driver [net_driver $net]
    set reach [expr {round($::env(ECO_REPEATER_REACH) * $::dbu)}]
    if {[distance $driver $inst] <= $reach} {
        return
    }
    set buffer [nearest_spare $::env(ECO_REPEATER) $driver]
    set far [new_net $name]
    join_net $buffer A $net
    join_net $buffer X $far
    join_net $inst $pin $far
    lappend ::repeaters [list $buffer $far]
    note "repeater: [plain [$buffer getName]] drives [plain [$inst getName]]/$pin, [um [distance $driver $inst]] um from [plain [$driver getName]]"
}
set repeaters {}
repeat_branch $load_event $config_mux S eco_load_event_far
repeat_branch $shadow_q $config_mux A1 eco_shadow_pileup_far

# Veto the leaving pile-up hit
# leaving_veto replaces window_veto[7] for every reader but the register's own
# next-state gate and its scan load.
set veto_q [pin_net $veto_flop Q]
set veto_d_gate [net_driver [pin_net $veto_flop D]]
set pileup_hit [new_net eco_pileup_hit]
set leaving_veto [new_net eco_leaving_veto]
set moved 0
set inverted {}
foreach iterm [$veto_q getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$inst eq $veto_flop || $pin eq "SCD" || $inst eq $veto_d_gate} {
        continue
    }
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        set out [pin_net $inst Y]
        set feeds_gate 0
        foreach load [$out getITerms] {
            if {[$load getInst] eq $veto_d_gate} {
                set feeds_gate 1
            }
        }
        if {$feeds_gate} {
            foreach load [$out getITerms] {
                if {[$load isInputSignal] && [$load getInst] ne $veto_d_gate} {
                    lappend inverted [list [$load getInst] [[$load getMTerm] getName]]
                }
            }
            note "window_veto\[7\]: [plain [$inst getName]] stays on the raw bit for the register's own next state"
            continue
        }
    }
    join_net $inst $pin $leaving_veto
    incr moved
}
if {$moved == 0} {
    error "eco: window_veto[7] has no functional load"
}
join_net $veto_and A $config_q
join_net $veto_and B [pin_net $pileup_flop Q]
join_net $veto_and X $pileup_hit
join_net $veto_or A $veto_q
join_net $veto_or B $pileup_hit
join_net $veto_or X $leaving_veto
set veto_nor ""
if {[llength $inverted] > 0} {
    set veto_nor [nearest_spare sg13g2_nor2_1 $veto_flop]
    set leaving_veto_n [new_net eco_leaving_veto_n]
    join_net $veto_nor A $veto_q
    join_net $veto_nor B $pileup_hit
    join_net $veto_nor Y $leaving_veto_n
    foreach load $inverted {
        lassign $load inst pin
        join_net $inst $pin $leaving_veto_n
    }
}
note "window_veto\[7\]: $moved functional loads moved to eco_leaving_veto, [llength $inverted] to eco_leaving_veto_n"

# Chain the new flops
foreach flop [list $shadow_flop $config_flop] root [list $ring_root $core_root] {
    lassign [chain_slot $flop $root] previous next
    join_net $flop SCD [pin_net $previous Q]
    join_net $next SCD [pin_net $flop Q]
    join_net $flop SCE [pin_net $previous SCE]
    note "scan: [plain [$flop getName]] after [plain [$previous getName]], before [plain [$next getName]]"
}

# Constrain the new crossing
foreach mode $::env(SCENE_MODES) {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $::env(ECO_SDC_FILE)
    set_mode $mode
}
set_mode [lindex $::env(SCENE_MODES) 0]

# Trace the scan chains
# Write lines in the scan stitch's form, so that the scan flush and capture read
# the new chains.
proc chain_next {net chain} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        if {[lsearch -exact $seen $current] >= 0} {
            continue
        }
        lappend seen $current
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set name [plain [$inst getName]]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* $name]) ||
                ($pin eq "A1" && $name eq "scan_out_mux_$chain")} {
                lappend found [list $inst $pin]
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
                       [string match sg13g2_dlygate* $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "eco: chain $chain has [llength $found] next scan pins from [plain [$net getName]]"
    }
    return [lindex $found 0]
}
set rtl_of [dict create $shadow_flop u_ring/shadow_pileup $config_flop u_ring/configuration_pileup]
set stitch [open $reports/eco_stitch.log w]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set port [expr {$chain < 6 ? "lk0_d\[$chain\]" : "lk1_d\[[expr {$chain - 6}]\]"}]
    set bterm ""
    foreach candidate [$block getBTerms] {
        if {[plain [$candidate getName]] eq $port} {
            set bterm $candidate
        }
    }
    if {$bterm eq ""} {
        error "eco: no scan input port $port for chain $chain"
    }
    set net [$bterm getNet]
    set flops 0
    set ended 0
    while {!$ended} {
        set next [chain_next $net $chain]
        lassign $next inst pin
        set name [plain [$inst getName]]
        if {$pin eq "A1"} {
            set ended 1
        } else {
            if {$pin eq "SCD"} {
                incr flops
                if {[string match spare_* $name]} {
                    if {![dict exists $rtl_of $inst]} {
                        error "eco: spare $name in chain $chain is not a register of the change"
                    }
                    puts $stitch "scan: spare $name in chain $chain as [dict get $rtl_of $inst]"
                }
            }
            set net [pin_net $inst Q]
        }
        if {$flops > 100000} {
            error "eco: chain $chain does not end"
        }
    }
    set line "scan: chain $chain from $port to out_d\[$chain\], $flops flops"
    puts $stitch $line
    note $line
}
close $stitch

# List the spares used
puts $report "Spares"
foreach {role inst} [list shadow_bit $shadow_flop shadow_mux $shadow_mux configuration_bit $config_flop \
                         configuration_mux $config_mux veto_and $veto_and veto_or $veto_or \
                         {*}[expr {$veto_nor eq "" ? {} : [list veto_nor $veto_nor]}] \
                         {*}[concat {*}[lmap repeater $repeaters {list repeater [lindex $repeater 0]}]]] {
    lassign [place $inst] x y
    set out ""
    foreach pin {Q X Y} {
        if {$out eq "" && [$inst findITerm $pin] ne "NULL"} {
            set out [pin_net $inst $pin]
        }
    }
    note [format "spare %-18s %-26s %-18s (%s, %s) drives %s" $role [plain [$inst getName]] \
        [[$inst getMaster] getName] [um $x] [um $y] [plain [$out getName]]]
}

# Check the loads
foreach net $touched {
    if {[fanout $net] > $::env(ECO_MAX_FANOUT) && [lsearch -exact [list $veto_q] $net] < 0} {
        set name [plain [$net getName]]
        if {[string match scan_en* $name] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        error "eco: [plain [$net getName]] drives [fanout $net] loads, over $::env(ECO_MAX_FANOUT)"
    }
}

# Take up the touched wires
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
note "[llength $touched] nets touched: [lsort [lmap net $touched {plain [$net getName]}]]"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Keep release 1.1's fill
proc fill_keys {} {
    set keys [dict create]
    foreach fill [$::block getFills] {
        set box [$fill getRect]
        dict set keys [list [[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
    return $keys
}
set fill_release [fill_keys]
if {[dict size $fill_release] == 0} {
    error "eco: release 1.1's core has no metal fill"
}

# Inject a fault on request
# ECO_FAULT=short puts a supply shape on the configuration bit's output, and
# open takes its wire back after routing.
set fault [expr {[info exists ::env(ECO_FAULT)] ? $::env(ECO_FAULT) : ""}]
if {$fault ni {"" short open}} {
    error "eco: unknown ECO_FAULT '$fault'"
}
if {$fault eq "short"} {
    set short_net [odb::dbNet_create $block eco_fault_short]
    $short_net setSpecial
    $short_net setSigType POWER
    set short_wire [odb::dbSWire_create $short_net ROUTED]
    set pin_box [[$config_flop findITerm Q] getBBox]
    odb::dbSBox_create $short_wire [$tech findLayer Metal1] [expr {[$pin_box xMin] - 400}] [$pin_box yMin] \
        [expr {[$pin_box xMax] + 400}] [$pin_box yMax] STRIPE
    note "fault: supply shape over [plain [$config_flop getName]]/Q on Metal1"
}

# Route in a scratch session
# Any reload of this database lets the router move clock nets and neighbours
# whatever dont_touch says, so only the touched nets are routed.
write_def $eco_dir/patched.def
set stream [open $eco_dir/touched.txt w]
foreach net $touched {
    puts $stream [$net getName]
}
close $stream
set scratch_log $eco_dir/route_held.log
if {[catch {exec {*}$::env(ECO_LAYOUT) flow/eco/route_held.tcl >& $scratch_log}]} {
    error "eco: scratch route failed, see $scratch_log"
}
foreach line [split [exec grep -E {^held: } $scratch_log] \n] {
    note "scratch route: [string range $line 6 end]"
}

# Read some nets' DEF entries
proc def_entries {path names} {
    set wanted [dict create]
    foreach name $names {
        dict set wanted $name 1
    }
    set entries [dict create]
    set stream [open $path]
    set inside 0
    set name ""
    while {[gets $stream line] >= 0} {
        if {!$inside} {
            set inside [string match "NETS *" $line]
            continue
        }
        if {[string match "END NETS*" $line]} {
            break
        }
        set text [string trim $line]
        if {[string match "- *" $text]} {
            set name [lindex [regexp -inline {^- (\S+)} $text] 1]
            set lines {}
        }
        if {$name eq ""} {
            continue
        }
        lappend lines $text
        if {[string index $text end] eq ";"} {
            if {[dict exists $wanted $name]} {
                dict set entries $name [join $lines \n]
            }
            set name ""
        }
    }
    close $stream
    return $entries
}

# Copy a net's DEF routing
proc copy_wiring {net entry} {
    set tokens [regexp -all -inline {\S+} $entry]
    set start -1
    foreach type {ROUTED FIXED COVER} {
        set at [lsearch -exact $tokens $type]
        if {$at > 0 && [lindex $tokens [expr {$at - 1}]] eq "+"} {
            set start $at
            break
        }
    }
    if {$start < 0} {
        return 0
    }
    set rule [$net getNonDefaultRule]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set i [expr {$start + 1}]
    set layer ""
    set x 0
    set y 0
    while {$i < [llength $tokens]} {
        set token [lindex $tokens $i]
        if {$token in {";" "+"}} {
            break
        } elseif {$token eq "NEW"} {
            set layer ""
            incr i
        } elseif {$layer eq ""} {
            set layer [$::tech findLayer $token]
            if {$layer eq "NULL"} {
                error "eco: unknown layer $token in the route of [plain [$net getName]]"
            }
            incr i
            if {[lindex $tokens $i] eq "TAPER"} {
                $encoder newPath $layer $type
                incr i
            } elseif {$rule ne "NULL"} {
                $encoder newPath $layer $type [$rule getLayerRule $layer]
            } else {
                $encoder newPath $layer $type
            }
        } elseif {$token eq "("} {
            set close [lsearch -exact -start $i $tokens ")"]
            set values [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
            lassign $values px py ext
            if {$px ne "*"} {
                set x $px
            }
            if {$py ne "*"} {
                set y $py
            }
            if {$ext eq ""} {
                $encoder addPoint $x $y
            } else {
                $encoder addPoint $x $y $ext
            }
            set i [expr {$close + 1}]
        } elseif {$token eq "RECT"} {
            $encoder addRect {*}[lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]
            incr i 7
        } elseif {[$::tech findVia $token] ne "NULL"} {
            $encoder addTechVia [$::tech findVia $token]
            incr i
        } elseif {[$::block findVia $token] ne "NULL"} {
            $encoder addVia [$::block findVia $token]
            incr i
        } else {
            error "eco: cannot read '$token' in the route of [plain [$net getName]]"
        }
    }
    $encoder end
    return 1
}

# Splice the scratch routes
set touched_names [lmap net $touched {$net getName}]
set scratch_routes [def_entries $eco_dir/held_routed.def $touched_names]
set copied 0
foreach net $touched {
    set name [$net getName]
    if {![dict exists $scratch_routes $name]} {
        error "eco: touched net [plain $name] is not in the scratch DEF"
    }
    if {[$net getWire] ne "NULL"} {
        error "eco: touched net [plain $name] kept a wire"
    }
    incr copied [copy_wiring $net [dict get $scratch_routes $name]]
}
note "route: $copied touched nets spliced from the scratch route"

# Stop on routing errors
set violations 0
set drc [open $reports/eco_drc.rpt]
foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $drc
note "route: $violations DRC markers"
if {$fault eq "open"} {
    odb::dbWire_destroy [$config_q getWire]
    note "fault: wire of [plain [$config_q getName]] taken back"
}
set opens {}
foreach net $touched {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        lappend opens [plain [$net getName]]
    }
}
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
set wiring [check_wiring -verbose]
note "route: [llength $opens] touched nets unrouted, $wiring wiring faults (opens, dead ends, rings), $antennas antenna violations"
if {$violations > 0 || [llength $opens] > 0 || $wiring > 0 || $antennas > 0} {
    write_db $eco_dir/eco_failed.odb
    error "eco: $violations DRC markers, unrouted [join $opens {, }], $wiring wiring faults, $antennas antenna violations; written eco_failed.odb"
}

# Strip fill where nets moved
# The router also reroutes some untouched nets, so each one that changed loses
# its fill like the touched nets.
flush $report
write_def $eco_dir/routed.def
set spliced [def_entries $eco_dir/routed.def $touched_names]
foreach name $touched_names {
    if {![dict exists $spliced $name] || [dict get $spliced $name] ne [dict get $scratch_routes $name]} {
        error "eco: the route of [plain $name] differs from the scratch DEF after splicing"
    }
}
note "route: every touched net's DEF entry equals the scratch route's"
set compare [exec $::env(PYTHON_EXE) eco/net_changes.py $core_dir/final.def $eco_dir/routed.def \
    --touched $reports/eco_changes.txt]
file delete $eco_dir/routed.def
set others {}
foreach line [split $compare \n] {
    if {[regexp {touched, (\d+) other: ?(.*)$} $line -> count names]} {
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco: changed net $name is not in the database"
            }
            lappend others $net
        }
        if {[llength $others] != $count} {
            error "eco: the comparison lists $count other nets, [llength $others] read"
        }
    }
}
if {[llength $others] > 0} {
    write_db $eco_dir/eco_failed.odb
    error "eco: the router changed [llength $others] nets that the change does not touch: [lsort [lmap net $others {plain [$net getName]}]]; written eco_failed.odb"
}
note "route: 0 other nets changed"

# Check the fill
set fill_now [fill_keys]
set changed 0
foreach key [dict keys $fill_now] {
    incr changed [expr {![dict exists $fill_release $key]}]
}
foreach key [dict keys $fill_release] {
    incr changed [expr {![dict exists $fill_now $key]}]
}
if {$changed > 0} {
    error "eco: $changed fill squares differ from release 1.1's"
}
note "fill: [dict size $fill_now] squares, equal to release 1.1's"

# Save the stage
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
note "written $eco_dir/final.odb, final.def and final.v"

# Time the extracted routes
# Every scene, both corners, the new paths among them; the stage fails on a
# negative slack and takes its database back.
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_OPTIONS)
report_scenes "eco: extracted"
set failed {}
foreach scene [get_scenes] {
    foreach check {max min} {
        set slack [expr {1e9 * [sta::worst_slack_scene $scene $check]}]
        if {$slack < $::env(ECO_MIN_SLACK)} {
            lappend failed [format "%s %s %.3f ns" [get_name $scene] $check $slack]
        }
    }
}
set paths $reports/eco_paths.rpt
file delete $paths
foreach name [concat {eco_pileup_veto eco_pileup_veto_d eco_shadow_pileup eco_shadow_pileup_d eco_leaving_veto eco_pileup_hit} \
                   [expr {$veto_nor eq "" ? {} : {eco_leaving_veto_n}}] \
                   [lmap repeater $repeaters {plain [[lindex $repeater 1] getName]}]] {
    report_checks -through [get_nets $name] -path_delay max -format full_clock_expanded -digits 3 >> $paths
    report_checks -through [get_nets $name] -path_delay min -format full_clock_expanded -digits 3 >> $paths
}
# Report the used flops' pins
foreach flop [list $shadow_flop $config_flop] {
    foreach pin {D SCD RESET_B} {
        set target [get_pins "[plain [$flop getName]]/$pin"]
        report_checks -to $target -path_delay max -format full_clock_expanded -digits 3 >> $paths
        report_checks -to $target -path_delay min -format full_clock_expanded -digits 3 >> $paths
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
set electrical [open $reports/eco_electrical.rpt]
set over [regexp -all {VIOLATED} [read $electrical]]
close $electrical
if {$over > 0} {
    lappend failed "$over slew, capacitance or fanout violations"
}
close $report
if {[llength $failed] > 0} {
    file delete $eco_dir/final.odb $eco_dir/final.def $eco_dir/final.v
    error "eco: slack under $::env(ECO_MIN_SLACK) ns in [join $failed {, }]; final.odb taken back"
}
puts "eco: every scene's setup and hold at least $::env(ECO_MIN_SLACK) ns"
