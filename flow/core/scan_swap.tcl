# Scan swap

set stage_input pdn
source flow/core/open.tcl

# Map flops to scan twins
foreach pair $::env(SCAN_FLOP_MAP) {
    lassign [split $pair :] plain twin
    set twin_of($plain) [[ord::get_db] findMaster $twin]
}
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: the design has no scan_en net"
}

# Replace each flop
# Rebuild the flop under its own name, because the twin has two more pins and
# cannot be swapped in place.
set swapped 0
set kinds {}
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![info exists twin_of($plain)]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $twin_of($plain) $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    if {![dict exists $nets Q]} {
        dict set nets Q [odb::dbNet_create $block "${name}_scan_q"]
        [$twin findITerm Q] connect [dict get $nets Q]
    }
    [$twin findITerm SCD] connect [dict get $nets Q]
    [$twin findITerm SCE] connect $scan_enable
    dict incr kinds $plain
    incr swapped
}
dict for {plain count} $kinds {
    puts "scan: $count $plain to [$twin_of($plain) getName]"
}

# Check for plain flops
foreach inst [$block getInsts] {
    if {[info exists twin_of([[$inst getMaster] getName])]} {
        error "scan: [$inst getName] is still a plain flop"
    }
}
puts "scan: $swapped flops swapped"

# Join the new supplies
global_connect

# Save the stage
write_db $core_dir/scan.odb
write_def $core_dir/scan.def
puts "scan: written $core_dir/scan.odb"
