# ==============================================================================
# route_image.tcl : layout picture of the routed chip
# ==============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Signal layers shown, the top supply layers hidden so the routing stays visible.
set options {}
foreach layer {TopMetal1 TopMetal2} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
