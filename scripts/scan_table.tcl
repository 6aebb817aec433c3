# Scan chain table

set core_dir $::env(CORE_DIR)
set out_file $::env(SCAN_TABLE)
set chain_count $::env(SCAN_CHAINS)
if {![file exists $core_dir/final.odb]} {
    error "scan_table: $core_dir/final.odb is missing"
}
read_db $core_dir/final.odb
set block [ord::get_db_block]
puts "scan_table: reading $core_dir/final.odb"

# Find a net's driver
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Name a clock pin's domain
# At the test-mode muxes take A0, the input that test_mode = 0 selects.
proc clock_domain {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 64} {incr step} {
        if {$net eq "NULL"} {
            return "?"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return "?"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_mux2_* $master]} {
            set net [[$inst findITerm A0] getNet]
        } elseif {[string match *gcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return "?"
        }
    }
    return "?"
}

# Find the next scan input
proc scan_loads {net {inverters 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match *dll* $master])} {
            lappend found [list $iterm $inverters]
        } elseif {$pin eq "A1" && [string match sg13g2_mux2_* $master] &&
                  [string match scan_out_mux* [$inst getName]]} {
            lappend found [list $iterm $inverters]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            lappend found {*}[scan_loads [[$inst findITerm X] getNet] $inverters]
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$inverters + 1}]]
        }
    }
    return $found
}

# Find a mux's port
proc output_port {net} {
    for {set step 0} {$step < 16} {incr step} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [string map {\\ ""} [[lindex $bterms 0] getName]]
        }
        set next ""
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $master]} {
                set next [[[$iterm getInst] findITerm X] getNet]
            }
        }
        if {$next eq ""} {
            return "?"
        }
        set net $next
    }
    return "?"
}

# Walk each chain
set rows {}
set problems 0
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [expr {$chain < 6 ? "lk0_d\[$chain\]" : "lk1_d\[[expr {$chain - 6}]\]"}]
    set bterm [$block findBTerm $scan_in]
    if {$bterm eq "NULL"} {
        error "scan_table: no port $scan_in"
    }
    set net [$bterm getNet]
    set length 0
    set scan_out ""
    set segments {}
    set latches {}
    set domain ""
    set inverters 0
    set inverting 0
    while {$scan_out eq ""} {
        set next [scan_loads $net]
        if {[llength $next] != 1} {
            puts "scan_table: chain $chain forks or stops after $length flops at [$net getName]"
            incr problems
            break
        }
        lassign [lindex $next 0] iterm passed
        incr inverters $passed
        incr inverting [expr {$passed % 2}]
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "A1"} {
            set scan_out [output_port [[$inst findITerm X] getNet]]
            break
        }
        if {$pin eq "D"} {
            lappend latches "$length ([clock_domain [$inst findITerm GATE_N]])"
        } else {
            incr length
            set here [clock_domain [$inst findITerm CLK]]
            if {$here eq "?"} {
                puts "scan_table: no clock port found for [$inst getName]"
                incr problems
            }
            if {$here ne $domain} {
                lappend segments [list $here 0]
                set domain $here
            }
            lset segments end 1 [expr {[lindex $segments end 1] + 1}]
        }
        if {$length > 100000} {
            error "scan_table: chain $chain does not end"
        }
        set net [[$inst findITerm Q] getNet]
    }
    incr total $length
    puts "scan_table: chain $chain from $scan_in to $scan_out, $length flops, [llength $latches] lockup latches, $inverters inverters, $inverting links inverted"
    lappend rows [list $chain $scan_in $scan_out $length $segments $latches $inverters $inverting]
}

# Compare with the stitch report
set report [open $::env(STITCH_REPORT)]
set stitched 0
while {[gets $report line] >= 0} {
    if {![regexp {^scan: chain ([0-9]+) from (\S+) to (\S+), ([0-9]+) flops(, ends at \S+)?$} $line -> chain scan_in scan_out length]} {
        continue
    }
    incr stitched
    if {[lrange [lindex $rows $chain] 1 3] ne [list $scan_in $scan_out $length]} {
        puts "scan_table: chain $chain is '[join [lrange [lindex $rows $chain] 1 3]]' here and '$scan_in $scan_out $length' in $::env(STITCH_REPORT)"
        incr problems
    }
}
close $report
if {$stitched != $chain_count} {
    puts "scan_table: $::env(STITCH_REPORT) lists $stitched chains, not $chain_count"
    incr problems
}
if {$problems} {
    error "scan_table: $problems chains or flops could not be traced or disagree with the stitch"
}
puts "scan_table: every chain agrees with $::env(STITCH_REPORT)"

# Write the table
set out [open $out_file w]
puts $out ".. Generated by scripts/scan_table.tcl (make $::env(SCAN_TABLE_TARGET)) from"
puts $out "   $core_dir/final.odb; do not edit."
puts $out ""
puts $out "The core holds $total scan flip-flops on $chain_count chains. Domains are the functional clocks"
puts $out "in shift order from the scan-in pin, with the flip-flops of each run. A lockup latch is"
puts $out "placed after the flip-flop whose position it names, and it is clocked from the domain in"
puts $out "parentheses. Inverters counts the inverting cells on the chain's scan path, from the"
puts $out "scan-in pin to the scan-out pin, and in parentheses the links between two scan elements (or a"
puts $out "pin) that pass an odd number of them, and so invert the bit."
puts $out ""
puts $out ".. list-table:: Scan chains"
puts $out "   :header-rows: 1"
puts $out "   :widths: 7 11 11 9 36 18 8"
puts $out ""
puts $out "   * - Chain"
puts $out "     - Scan in"
puts $out "     - Scan out"
puts $out "     - Length"
puts $out "     - Domains in chain order"
puts $out "     - Lockup latches"
puts $out "     - Inverters"
foreach row $rows {
    lassign $row chain scan_in scan_out length segments latches inverters inverting
    set domains [join [lmap segment $segments {
        format "``%s`` %d" [lindex $segment 0] [lindex $segment 1]
    }] ", "]
    puts $out "   * - $chain"
    puts $out "     - ``$scan_in``"
    puts $out "     - ``$scan_out``"
    puts $out "     - $length"
    puts $out "     - $domains"
    puts $out "     - [expr {[llength $latches] ? [join $latches {, }] : {none}}]"
    puts $out "     - $inverters ($inverting)"
}
close $out
puts "scan_table: written $out_file"
