# ==============================================================================
# pdn.tcl : core ring, grid, SRAM straps and pad connections
# ==============================================================================

source flow/common.tcl
open_stage 3_scan

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core ring and grid
# ------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} \
    -widths $::env(RING_WIDTH) -spacings $::env(RING_SPACING) -core_offsets $::env(RING_CORE_OFFSET) \
    -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_WIDTH) -pitch $::env(STRAP_PITCH) \
    -offset $::env(STRAP_OFFSET) -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(STRAP_WIDTH) -pitch $::env(STRAP_PITCH) \
    -offset $::env(STRAP_OFFSET) -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------------------
# Supply pins run on Metal4 across the pin edge: horizontal Metal5 straps cross
# them on upright macros, TopMetal1 straps on the turned ones.
define_pdn_grid -name sram_upright -macro -cells {RM_IHPSG13_1P_.*} -orient {R0 MX MY R180} \
    -halo $::env(SRAM_GRID_HALO) -voltage_domains CORE
add_pdn_stripe -grid sram_upright -layer Metal5 -width $::env(SRAM_STRAP_WIDTH) \
    -pitch $::env(SRAM_STRAP_PITCH) -offset $::env(SRAM_STRAP_OFFSET)
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

define_pdn_grid -name sram_turned -macro -cells {RM_IHPSG13_1P_.*} -orient {R90 R270 MXR90 MYR90} \
    -halo $::env(SRAM_GRID_HALO) -voltage_domains CORE
add_pdn_stripe -grid sram_turned -layer TopMetal1 -width $::env(SRAM_STRAP_WIDTH) \
    -pitch $::env(SRAM_STRAP_PITCH) -offset $::env(SRAM_STRAP_OFFSET)
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_turned -layers {TopMetal1 TopMetal2}

# pdngen stops straps short of the keep-out's obstruction, closer than the
# layer's spacing (0.9 um on TopMetal1 against 1.64), which the router flags.
# A wider obstruction on the strap layers, for pdngen alone, keeps the strap
# ends and their vias twice the spacing clear.
set block [ord::get_db_block]
set core [$block getCoreArea]
set guards {}
foreach layer {TopMetal1 TopMetal2} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set margin [expr {2 * [$tech_layer getSpacing]}]
    lappend guards [odb::dbObstruction_create $block $tech_layer \
                        [expr {[$core xMax] - [dbu $::env(KEEPOUT_SIZE)] - $margin}] \
                        [expr {[$core yMax] - [dbu $::env(KEEPOUT_SIZE)] - $margin}] \
                        [$core xMax] [$core yMax]]
}
pdngen
foreach guard $guards {
    odb::dbObstruction_destroy $guard
}


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 4_pdn
