# ==============================================================================
# image.tcl : layout picture of a stage
# ==============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, macros and the top supply layers; signal wires would hide the cells.
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
