# ==============================================================================
# picture.tcl  --  layout picture of a placed DEF
# ==============================================================================

foreach lef $::env(FLOW_LEF) {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# The grid hides the cells, so power and ground nets are left out
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Without a window the viewer knows no extent, so the die is given
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
                [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
set width 1000
if {[info exists ::env(FLOW_IMAGE_WIDTH)]} {
    set width $::env(FLOW_IMAGE_WIDTH)
}
save_image -area $area -width $width $::env(FLOW_IMAGE)

if {![file exists $::env(FLOW_IMAGE)]} {
    puts "picture: no image written"
    exit 1
}
