# Chip picture

set chip_dir $::env(CHIP_DIR)
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]
set image [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "doc/images/chip_floorplan.png"}]

# Read the layout as DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(CHIP_IO_LEF)
read_lef $::env(CHIP_BOND_LEF)
read_lef $::env(CHIP_CORE_LEF)
read_def $chip_dir/$stage.def
puts "image: read $chip_dir/$stage.def"

# Show pads, the core and the power grid, no signal routes
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Instances/names" visible true

# Save the picture
file mkdir [file dirname $image]
if {[info exists ::env(IMAGE_AREA)]} {
    save_image -area $::env(IMAGE_AREA) -width 1200 $image
} else {
    save_image -width 1200 $image
}
puts "image: written $image"
