# Placed level views

# Check the inputs
# The outputs take sign-off's folder layout, so the flat checks read a placed
# level and a signed-off one alike.
foreach name {CHECK_DATABASE CHECK_LIBS CHECK_OUT CHECK_CORNERS RC_FILE} {
    if {![info exists ::env($name)]} {
        error "placed_views: setting $name is missing"
    }
}
set database $::env(CHECK_DATABASE)
set out $::env(CHECK_OUT)
foreach path [list $database {*}$::env(CHECK_LIBS) $::env(RC_FILE)] {
    if {![file readable $path]} {
        error "placed_views: $path is missing"
    }
}
file mkdir $out/layout $out/parasitics

# Read the level
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
puts "placed_views: [$block getName] from $database, [llength [$block getInsts]] instances"

# Write the netlist
write_verilog $out/layout/final.v
puts "placed_views: wrote $out/layout/final.v"

# Estimate the wires
# The kit has one wire set for every corner, so each corner's file holds the
# same estimate.
source $::env(RC_FILE)
set corners $::env(CHECK_CORNERS)
set first [lindex $corners 0]
estimate_parasitics -placement -spef_file $out/parasitics/$first.spef
foreach corner [lrange $corners 1 end] {
    file copy -force $out/parasitics/$first.spef $out/parasitics/$corner.spef
}
puts "placed_views: wrote estimated parasitics for $corners"
