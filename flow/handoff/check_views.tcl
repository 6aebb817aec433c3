# Hand-off check of one level

set_thread_count $::env(THREADS)
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set dir $::env(HANDOFF_DIR)

proc report {text} {
    puts "handoff-check: $::level $::corner: $text"
}

# Check the files first
set files [list $dir/$level.lef $dir/$level.v $dir/$level.pg.v $dir/${level}_$corner.spef]
foreach mode $::env(HANDOFF_MODES) {
    lappend files $dir/${level}_$mode.sdc
}
if {[file exists $dir/${level}_$corner.lib] || $level eq "gunnlod_core"} {
    lappend files $dir/${level}_$corner.lib
}
foreach file [concat $files $::env(HANDOFF_LEFS) $::env(HANDOFF_LIBS)] {
    if {![file exists $file] || [file size $file] == 0} {
        report "FAIL missing or empty $file"
        exit 1
    }
}

# Read the underlying views
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}

# Read the power netlist
# Link and drop it first, so that the plain netlist links the named design.
read_verilog $dir/$level.pg.v
link_design $level
set block [ord::get_db_block]
set pg_instances [llength [$block getInsts]]
set pg_ports [llength [$block getBTerms]]
odb::dbBlock_destroy $block
odb::dbChip_destroy [[ord::get_db] getChip]

# Read the plain netlist
read_verilog $dir/$level.v
link_design $level
set block [ord::get_db_block]
set instances [llength [$block getInsts]]
set ports [lsort [lmap port [get_ports *] {get_name $port}]]
report "netlists $instances instances, [llength $ports] ports; with power pins $pg_instances instances, $pg_ports ports"
if {$instances == 0 || $instances != $pg_instances} {
    report "FAIL the netlists hold $instances and $pg_instances instances"
    exit 1
}

# Check the core views
if {$level eq "gunnlod"} {
    set core [get_cells u_core]
    set cell [get_lib_cells -quiet */[get_property $core ref_name]]
    if {[llength $cell] != 1} {
        report "FAIL u_core has no Liberty cell"
        exit 1
    }
    report "u_core is [get_name $cell] of [get_name [get_property $cell library]]"
}

# Read abstract and Liberty
read_lef $dir/$level.lef
set master [[ord::get_db] findMaster $level]
set pins [lsort [lmap term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    $term getName
}]]
if {$pins ne $ports} {
    report "FAIL the abstract's signal pins differ from the netlist's ports"
    exit 1
}
report [format "abstract %.2f x %.2f um, %d signal pins" [expr {[$master getWidth] / 1000.0}] \
    [expr {[$master getHeight] / 1000.0}] [llength $pins]]
if {[file exists $dir/${level}_$corner.lib]} {
    read_liberty $dir/${level}_$corner.lib
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    set lib_pins [lsort [lmap pin [get_lib_pins -quiet ${level}_$corner/$level/*] {get_property $pin name}]]
    if {[llength $cell] != 1 || $lib_pins ne $ports} {
        report "FAIL the Liberty cell ${level}_$corner/$level lacks or differs from the netlist's ports"
        exit 1
    }
    report "Liberty ${level}_$corner/$level, [llength $lib_pins] pins"
}

# Read the parasitics
# Only unloaded drivers may go without parasitics.
read_spef $dir/${level}_$corner.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    report "FAIL no annotation count after reading the parasitics"
    exit 1
}
set loaded 0
foreach line [split $text "\n"] {
    if {[string match " *" $line]} {
        set pin [get_pins [string trim $line]]
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            report "FAIL [get_full_name $pin] drives loads and has no parasitics"
            incr loaded
        }
    }
}
if {$loaded} {
    exit 1
}
report "parasitics read, $unannotated drivers without a load unannotated"

# Read each mode's constraints
foreach mode $::env(HANDOFF_MODES) {
    read_sdc -mode $mode $dir/${level}_$mode.sdc
    set_mode $mode
    set clocks [all_clocks]
    if {[llength $clocks] == 0} {
        report "FAIL the $mode constraints define no clock"
        exit 1
    }
    report "$mode constraints, clocks [lsort [lmap clock $clocks {get_name $clock}]]"
}
report "read"
