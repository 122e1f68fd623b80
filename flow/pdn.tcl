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
# Straps from the north and south supply pads
# ------------------------------------------------------------------------------
# The generator joins the pad ring's supply bus to the core ring only on the
# west and east sides, where the ring runs on TopMetal1 beside the bus. On the
# north and south sides every core supply pad gets a strap of its own. VSS runs
# on TopMetal1 from its bus, the pad's inner one, to the outer ring. VDD leaves
# its pad on TopMetal2, crosses the VSS bus, and drops to TopMetal1 in the gap
# to pass under the outer ring, between the VSS stripes, to the inner ring.
set tech      [ord::get_db_tech]
set top1      [$tech findLayer TopMetal1]
set top2      [$tech findLayer TopMetal2]
set top_via   [$block findVia via6_7_10000_10000_5_5_1960_1960]
set via_pitch [dbu 10.0]
if {$top_via eq "NULL"} {
    error "pdn: no 10 x 10 um TopMetal1 to TopMetal2 via in the block"
}
set die_mid [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set ring_box($net_name,north) {}
    set ring_box($net_name,south) {}
    set stripes($net_name) {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            if {[$box getWireShapeType] eq "RING" && [$box getTechLayer] eq $top2 && [$box getDX] > [$box getDY]} {
                set side [expr {[$box yMin] > $die_mid ? "north" : "south"}]
                lappend ring_box($net_name,$side) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            if {[$box getWireShapeType] eq "STRIPE" && [$box getTechLayer] eq $top1 && [$box getDY] > [$box getDX]} {
                lappend stripes($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach side {north south} {
        if {[llength $ring_box($net_name,$side)] != 1} {
            error "pdn: [llength $ring_box($net_name,$side)] $side ring segments of $net_name"
        }
        set ring_box($net_name,$side) [lindex $ring_box($net_name,$side) 0]
    }
}

# The grid's TopMetal1 to TopMetal2 vias stay; a new via keeps its cut
# spacing from them.
set grid_vias {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            if {[[$via getTopLayer] getName] eq "TopMetal2"} {
                lappend grid_vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# A line of 10 um vias along the longer side of a box, where the grid's own
# vias leave room
proc via_line {swire x1 y1 x2 y2} {
    set along_x [expr {$x2 - $x1 >= $y2 - $y1}]
    set length [expr {$along_x ? $x2 - $x1 : $y2 - $y1}]
    set count [expr {$length / $::via_pitch}]
    set low [expr {($along_x ? $x1 : $y1) + $::via_pitch / 2}]
    set step [expr {$count > 1 ? double($length - $::via_pitch) / ($count - 1) : 0}]
    if {$count == 1} {
        set low [expr {($along_x ? $x1 + $x2 : $y1 + $y2) / 2}]
    }
    set half [expr {$::via_pitch / 2 + [dbu 1.5]}]
    set placed 0
    for {set index 0} {$index < $count} {incr index} {
        set offset [expr {round(($low + $index * $step) / 10.0) * 10}]
        set x [expr {$along_x ? $offset : ($x1 + $x2) / 2}]
        set y [expr {$along_x ? ($y1 + $y2) / 2 : $offset}]
        set free 1
        foreach via $::grid_vias {
            lassign $via vx1 vy1 vx2 vy2
            if {$vx2 > $x - $half && $vx1 < $x + $half && $vy2 > $y - $half && $vy1 < $y + $half} {
                set free 0
                break
            }
        }
        if {$free} {
            odb::dbSBox_create $swire $::top_via $x $y STRIPE
            incr placed
        }
    }
    return $placed
}

# Top metal wider than 30 um needs slits (the kit's Slt.c), so each strap is
# 28 um wide, centred on the grid's stripe of its net where one lies
# in its way, which the strap then takes in whole.
set strap_half [dbu 14.0]
proc stripe_near {net x y1 y2 reach} {
    set best ""
    foreach stripe $::stripes($net) {
        lassign $stripe sx1 sy1 sx2 sy2
        set centre [expr {($sx1 + $sx2) / 2}]
        if {$sy2 > min($y1, $y2) && $sy1 < max($y1, $y2) && abs($centre - $x) <= $reach
                && ($best eq "" || abs($centre - $x) < abs($best - $x))} {
            set best $centre
        }
    }
    return [expr {$best eq "" ? $x : round($best / 10.0) * 10}]
}

set strapped 0
set clear [dbu 3.0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
        continue
    }
    set box [$inst getBBox]
    if {[$box getDX] > [$box getDY]} {
        continue
    }
    set side [expr {[$box yMin] > $die_mid ? "north" : "south"}]
    # Distances from the pad's outer edge, inward
    set sign  [expr {$side eq "north" ? -1 : 1}]
    set outer [expr {$side eq "north" ? [$box yMax] : [$box yMin]}]
    set inner [expr {$outer + $sign * [dbu 180.0]}]
    set cx    [expr {([$box xMin] + [$box xMax]) / 2}]
    set vss_ring [lindex $ring_box(VSS,$side) [expr {$side eq "north" ? 3 : 1}]]
    set vss_ring_mid [expr {([lindex $ring_box(VSS,$side) 1] + [lindex $ring_box(VSS,$side) 3]) / 2}]
    set vdd_ring_mid [expr {([lindex $ring_box(VDD,$side) 1] + [lindex $ring_box(VDD,$side) 3]) / 2}]
    set vdd_ring_far [lindex $ring_box(VDD,$side) [expr {$side eq "north" ? 1 : 3}]]

    if {$master eq "sg13g2_IOPadVss"} {
        set net   [$block findNet VSS]
        set swire [odb::dbSWire_create $net ROUTED]
        set far [lindex $ring_box(VSS,$side) [expr {$side eq "north" ? 1 : 3}]]
        set bus [expr {$outer + $sign * [dbu 165.0]}]
        set centre [stripe_near VSS $cx $far $bus [dbu 25.0]]
        # The strap leaves the pad between its neighbours, so it stays inside the pad.
        set centre [expr {max([$box xMin] + $strap_half + $clear, min([$box xMax] - $strap_half - $clear, $centre))}]
        set x1 [expr {$centre - $strap_half}]
        set x2 [expr {$centre + $strap_half}]
        odb::dbSBox_create $swire $top1 $x1 [expr {min($far, $bus)}] $x2 [expr {max($far, $bus)}] STRIPE
        set vias [via_line $swire $x1 [expr {$vss_ring_mid - $via_pitch / 2}] $x2 [expr {$vss_ring_mid + $via_pitch / 2}]]
    } else {
        set net   [$block findNet VDD]
        set swire [odb::dbSWire_create $net ROUTED]
        set pin_x1 [expr {$cx - [dbu 32.5]}]
        set pin_x2 [expr {$cx + [dbu 32.5]}]
        set pin    [expr {$outer + $sign * [dbu 150.0]}]
        set low    [expr {$vss_ring - $sign * [dbu 5.0]}]
        # The widest opening between VSS stripes under the pad
        set best {}
        set edges [list [list $pin_x1 $pin_x1]]
        foreach stripe [lsort -integer -index 0 $stripes(VSS)] {
            lassign $stripe sx1 sy1 sx2 sy2
            if {$sx2 + $clear > $pin_x1 && $sx1 - $clear < $pin_x2 \
                    && $sy2 > min($vdd_ring_far, $inner) && $sy1 < max($vdd_ring_far, $inner)} {
                lappend edges [list [expr {$sx1 - $clear}] [expr {$sx2 + $clear}]]
            }
        }
        lappend edges [list $pin_x2 $pin_x2]
        for {set index 1} {$index < [llength $edges]} {incr index} {
            set gap_x1 [lindex $edges [expr {$index - 1}] 1]
            set gap_x2 [lindex $edges $index 0]
            set width [expr {($gap_x2 - $gap_x1) / $via_pitch * $via_pitch}]
            if {$width > 0 && ($best eq "" || $width > [lindex $best 2])} {
                set mid [expr {($gap_x1 + $gap_x2) / 2}]
                set best [list [expr {$mid - $width / 2}] [expr {$mid + $width / 2}] $width]
            }
        }
        if {$best eq ""} {
            error "pdn: no opening between VSS stripes under [$inst getName]"
        }
        lassign $best x1 x2
        if {$x2 - $x1 < 2 * $strap_half} {
            error "pdn: the opening under [$inst getName] is narrower than a strap"
        }
        set centre [stripe_near VDD [expr {($x1 + $x2) / 2}] $vdd_ring_far $inner [expr {($x2 - $x1) / 2}]]
        set centre [expr {max($x1 + $strap_half, min($x2 - $strap_half, $centre))}]
        set x1 [expr {$centre - $strap_half}]
        set x2 [expr {$centre + $strap_half}]
        odb::dbSBox_create $swire $top2 $x1 [expr {min($pin, $low)}] $x2 [expr {max($pin, $low)}] STRIPE
        odb::dbSBox_create $swire $top1 $x1 [expr {min($vdd_ring_far, $inner)}] $x2 \
            [expr {max($vdd_ring_far, $inner)}] STRIPE
        set vias 0
        foreach via_y [list [expr {$low - $sign * [dbu 5.0]}] $vdd_ring_mid] {
            incr vias [via_line $swire $x1 [expr {$via_y - $via_pitch / 2}] $x2 [expr {$via_y + $via_pitch / 2}]]
        }
    }
    puts "pdn: [format %-24s [$inst getName]] $side [$net getName] strap at x [format %.2f [microns $cx]], $vias vias"
    incr strapped
}
puts "pdn: $strapped north and south supply pads strapped"

# ------------------------------------------------------------------------------
# Straps from the west and east VDD pads
# ------------------------------------------------------------------------------
# The generator's straps on these sides fall between pads, and none lies within
# a VDD pad. Each VDD pad gets a TopMetal2 strap from its pin straight over the
# VSS bus and ring to the inner ring, in the widest opening between VSS straps
# that keeps the 5 um that wide TopMetal2 lines need.
set die_mid_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set vdd_ring_x {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [$box getWireShapeType] eq "RING" && [$box getTechLayer] eq $top1 \
                && [$box getDY] > [$box getDX]} {
            dict set vdd_ring_x [expr {[$box xMin] < $die_mid_x ? "west" : "east"}] [list [$box xMin] [$box xMax]]
        }
    }
}
set blocked {}
foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $top2} {
            lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set own_lines {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $top2 && [$box getWireShapeType] ne "RING"} {
            lappend own_lines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set side_straps 0
set spacing [dbu 5.0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_IOPadVdd"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box getDX] < [$box getDY]} {
        continue
    }
    set side [expr {[$box xMin] < $die_mid_x ? "west" : "east"}]
    lassign [dict get $vdd_ring_x $side] ring_x1 ring_x2
    if {$side eq "west"} {
        set x1 [expr {[$box xMin] + [dbu 150.0]}]
        set x2 $ring_x2
    } else {
        set x1 $ring_x1
        set x2 [expr {[$box xMax] - [dbu 150.0]}]
    }
    set pin_y1 [expr {[$box yMin] + [dbu 7.5]}]
    set pin_y2 [expr {[$box yMax] - [dbu 7.5]}]
    set edges [list [list $pin_y1 $pin_y1]]
    foreach other [lsort -integer -index 1 $blocked] {
        lassign $other bx1 by1 bx2 by2
        if {$bx2 > $x1 && $bx1 < $x2 && $by2 + $spacing > $pin_y1 && $by1 - $spacing < $pin_y2} {
            lappend edges [list [expr {$by1 - $spacing}] [expr {$by2 + $spacing}]]
        }
    }
    lappend edges [list $pin_y2 $pin_y2]
    set best {}
    for {set index 1} {$index < [llength $edges]} {incr index} {
        set gap_y1 [lindex $edges [expr {$index - 1}] 1]
        set gap_y2 [lindex $edges $index 0]
        set height [expr {($gap_y2 - $gap_y1) / $via_pitch * $via_pitch}]
        if {$height > 0 && ($best eq "" || $height > [lindex $best 2])} {
            set mid [expr {($gap_y1 + $gap_y2) / 2}]
            set best [list [expr {$mid - $height / 2}] [expr {$mid + $height / 2}] $height]
        }
    }
    if {$best eq ""} {
        error "pdn: no opening between VSS straps at [$inst getName]"
    }
    lassign $best y1 y2
    set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    odb::dbSBox_create $swire $top2 $x1 $y1 $x2 $y2 STRIPE

    # A VDD line of the grid that ends closer than the spacing is joined to the
    # strap, where no VSS line stands beside the join.
    foreach other $own_lines {
        lassign $other ox1 oy1 ox2 oy2
        set jx1 [expr {max($x1, $ox1)}]
        set jx2 [expr {min($x2, $ox2)}]
        if {$jx2 <= $jx1} {
            continue
        }
        if {$oy2 <= $y1 && $oy2 > $y1 - $spacing} {
            set join [list $jx1 $oy2 $jx2 $y1]
        } elseif {$oy1 >= $y2 && $oy1 < $y2 + $spacing} {
            set join [list $jx1 $y2 $jx2 $oy1]
        } else {
            continue
        }
        lassign $join jx1 jy1 jx2 jy2
        foreach vss $blocked {
            lassign $vss bx1 by1 bx2 by2
            if {$bx2 + $spacing > $jx1 && $bx1 - $spacing < $jx2 && $by2 + $spacing > $jy1 && $by1 - $spacing < $jy2} {
                error "pdn: a VSS line stands beside the join of [$inst getName]'s strap"
            }
        }
        odb::dbSBox_create $swire $top2 $jx1 $jy1 $jx2 $jy2 STRIPE
    }
    set ring_mid [expr {($ring_x1 + $ring_x2) / 2}]
    set count [via_line $swire [expr {$ring_mid - $via_pitch / 2}] $y1 [expr {$ring_mid + $via_pitch / 2}] $y2]
    puts "pdn: [format %-24s [$inst getName]] $side VDD strap at y [format %.2f [microns $y1]] to\
          [format %.2f [microns $y2]], $count vias"
    incr side_straps
}
puts "pdn: $side_straps west and east VDD pads strapped"


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 4_pdn
