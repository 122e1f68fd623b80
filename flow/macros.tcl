# ==============================================================================
# macros.tcl : SRAM placement from the data flow
# ==============================================================================

source flow/common.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]
set cx1   [microns [$core xMin]]
set cy1   [microns [$core yMin]]
set cx2   [microns [$core xMax]]
set cy2   [microns [$core yMax]]
set halo  $::env(MACRO_HALO)

foreach lib [$db getLibs] {
    if {[set found [$lib findSite $::env(SITE)]] ne "NULL"} {
        set site_w [microns [$found getWidth]]
        set row_h  [microns [$found getHeight]]
    }
}

# ------------------------------------------------------------------------------
# Macros by role
# ------------------------------------------------------------------------------
set strips {}
set row_buffers {}
set parent_table {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BLOCK* [$master getType]]} {
        continue
    }
    set name [$inst getName]
    switch -glob [$master getName] {
        *_512x64_* {
            if {![regexp {g_strip\\?\[(\d+)\\?\]} $name -> index]} {
                error "macros: no strip index in $name"
            }
            lappend strips [list $index $inst]
        }
        *_512x32_* { lappend row_buffers $inst }
        *_512x16_* { lappend parent_table $inst }
        default    { error "macros: no role for $name" }
    }
}
set strips [lsort -integer -index 0 $strips]
set row_buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $row_buffers]
set labeler_macros [concat $row_buffers $parent_table]
puts "macros: [llength $strips] record strips, [llength $labeler_macros] labeler macros"

# ------------------------------------------------------------------------------
# Channel width from the datapath slice of each strip
# ------------------------------------------------------------------------------
set strip_master [[lindex $strips 0 1] getMaster]
set strip_w [microns [$strip_master getWidth]]
set strip_h [microns [$strip_master getHeight]]

set slice_area 0.0
set slice_cells 0
foreach entry $strips {
    regsub {[./]u_rec[./]u_macro$} [[lindex $entry 1] getName] {} prefix
    set area 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0 && [[$inst getMaster] getType] eq "CORE"} {
            set master [$inst getMaster]
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            incr count
        }
    }
    if {$area > $slice_area} {
        set slice_area $area
        set slice_cells $count
    }
}
set channel_need [expr {2 * $slice_area / ($strip_w * $::env(CHANNEL_DENSITY))}]
set channel [expr {max($::env(CHANNEL_MIN), $channel_need) + 2 * $halo}]
set channel [expr {ceil($channel / $row_h) * $row_h}]
puts "macros: largest strip slice $slice_cells cells, [format %.0f $slice_area] um2"
puts "macros: channel = 2 slices / ([format %.2f $strip_w] um x $::env(CHANNEL_DENSITY))\
      = [format %.1f $channel_need] um, at least $::env(CHANNEL_MIN), plus 2 x $halo halo\
      -> [format %.2f $channel] um"

# ------------------------------------------------------------------------------
# Columns: labeler band, west strips, spine, east strips
# ------------------------------------------------------------------------------
proc snap_x {x} {
    return [expr {$::cx1 + round(($x - $::cx1) / $::site_w) * $::site_w}]
}
proc snap_y {y} {
    return [expr {$::cy1 + round(($y - $::cy1) / $::row_h) * $::row_h}]
}

set pairs [expr {([llength $strips] + 1) / 2}]
set west_pairs [expr {($pairs + 1) / 2}]
set east_x [snap_x [expr {$cx2 - $::env(EAST_MARGIN) - $strip_w}]]
set west_x [snap_x [expr {$east_x - $::env(SPINE_WIDTH) - $strip_w}]]
set base_y [snap_y [expr {$cy1 + $::env(SOUTH_BAND)}]]
set pair_h [expr {2 * $strip_h + $channel}]
set pair_step [expr {ceil(($pair_h + $::env(PAIR_GAP)) / $row_h) * $row_h}]

set label_master [[lindex $labeler_macros 0] getMaster]
set label_w [microns [$label_master getHeight]]
set label_x [snap_x [expr {$cx1 + $::env(PIXEL_BAND)}]]
set label_band [expr {$west_x - $label_x - $label_w - 2 * $halo}]
puts "macros: west column at [format %.2f $west_x], spine $::env(SPINE_WIDTH) um,\
      east column at [format %.2f $east_x], labeler logic band [format %.1f $label_band] um"
if {$label_band < 80} {
    error "macros: labeler band of [format %.1f $label_band] um is too narrow"
}

set placements {}

# Each pair: lower strip mirrored so both pin edges face the channel between them.
for {set pair 0} {$pair < $pairs} {incr pair} {
    if {$pair < $west_pairs} {
        set x $west_x
        set level $pair
    } else {
        set x $east_x
        set level [expr {$pair - $west_pairs}]
    }
    set y [expr {$base_y + $level * $pair_step}]
    set lower [lindex $strips [expr {2 * $pair}] 1]
    set upper_y [snap_y [expr {$y + $strip_h + $channel}]]
    # A strip without a partner may take the upper place, its pins facing the free channel below.
    if {2 * $pair + 1 == [llength $strips] && $::env(LONE_STRIP) eq "upper"} {
        lappend placements [list $lower $x $upper_y R0]
        continue
    }
    lappend placements [list $lower $x $y MX]
    if {2 * $pair + 1 < [llength $strips]} {
        set upper [lindex $strips [expr {2 * $pair + 1}] 1]
        lappend placements [list $upper $x $upper_y R0]
    }
}

# Labeler macros turned so that their pin edge faces east, towards the labeler logic.
set y $base_y
foreach inst $labeler_macros {
    lappend placements [list $inst $label_x $y R90]
    set height [microns [[$inst getMaster] getWidth]]
    set y [snap_y [expr {$y + $height + $::env(LABELER_GAP) + 2 * $halo}]]
}

foreach placement $placements {
    lassign $placement inst x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    puts "macros: [format %-52s [$inst getName]] [format %8.2f $x] [format %8.2f $y] $orient"
}

# ------------------------------------------------------------------------------
# Legality
# ------------------------------------------------------------------------------
set grid [[ord::get_db_tech] getManufacturingGrid]
set keepout [dbu $::env(KEEPOUT_SIZE)]
set ko [odb::Rect]
$ko init [expr {[$core xMax] - $keepout}] [expr {[$core yMax] - $keepout}] [$core xMax] [$core yMax]
set boxes {}
foreach placement $placements {
    set inst [lindex $placement 0]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macros: [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macros: [$inst getName] is off the manufacturing grid"
    }
    set rect [$box getBox]
    if {[$rect overlaps $ko]} {
        error "macros: [$inst getName] overlaps the keep-out"
    }
    foreach other $boxes {
        if {[$rect overlaps [lindex $other 1]]} {
            error "macros: [$inst getName] overlaps [lindex $other 0]"
        }
    }
    lappend boxes [list [$inst getName] $rect]
    # FIRM is written to DEF as FIXED
    $inst setPlacementStatus FIRM
}

cut_rows -halo_width_x $halo -halo_width_y $halo

save_stage 2_macros
