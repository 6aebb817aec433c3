# Chip picture

set chip_dir $::env(CHIP_DIR)
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]
set image [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "doc/images/chip_floorplan.png"}]

# Read the layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(CHIP_IO_LEF)
read_lef $::env(CHIP_BOND_LEF)
read_lef $::env(CHIP_CORE_LEF)
read_def $chip_dir/$stage.def
puts "image: read $chip_dir/$stage.def"

# Show pads, core and grid
# Turning every control off first leaves the viewer drawing no layer at all.
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
if {$stage eq "final"} {
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
}
gui::set_display_controls "Misc/Instances/names" visible true

# Save the picture
# The viewer writes only to a full path and stays open unless the script exits.
file mkdir [file dirname $image]
file delete $image
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
if {[info exists ::env(IMAGE_AREA)]} {
    set area $::env(IMAGE_AREA)
}
save_image -area $area -resolution [expr {([lindex $area 2] - [lindex $area 0]) / 1200.0}] [file normalize $image]
if {![file exists $image]} {
    puts "image: $image was not written"
    exit 1
}
puts "image: written $image"
exit
