# ==============================================================================
# fill.tcl : decap cells spread over every window of the logic area
# ==============================================================================

source flow/stages.tcl
open_stage 7_cts

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Standard-cell area and gaps in the rows
# ------------------------------------------------------------------------------
set cy1   [microns [$core yMin]]
set cx1   [microns [$core xMin]]
set first [[lindex [$block getRows] 0] getBBox]
set row_h [expr {[microns [$first yMax]] - [microns [$first yMin]]}]
foreach lib [$db getLibs] {
    if {[set site [$lib findSite $::env(SITE)]] ne "NULL"} {
        set site_w [microns [$site getWidth]]
    }
}

proc row_of {y} {
    return [expr {int(round(($y - $::cy1) / $::row_h))}]
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taken [row_of [microns [$box yMin]]] [list [microns [$box xMin]] [microns [$box xMax]]]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Gaps as {row x1 x2}, on the site grid.
set gaps {}
foreach segment [logic_rows] {
    lassign $segment x1 y1 x2 y2
    set row [row_of $y1]
    set cells {}
    if {[dict exists $taken $row]} {
        set cells [lsort -real -index 0 [dict get $taken $row]]
    }
    set x $x1
    foreach cell [concat $cells [list [list $x2 $x2]]] {
        lassign $cell left right
        if {$left > $x2} {
            set left $x2
        }
        if {$left - $x > 0.01} {
            lappend gaps [list $row $x $left]
        }
        set x [expr {max($x, $right)}]
        if {$x >= $x2} {
            break
        }
    }
}
set free_area 0.0
foreach gap $gaps {
    lassign $gap row x1 x2
    set free_area [expr {$free_area + ($x2 - $x1) * $row_h}]
}
puts "fill: standard cells [format %.0f $cell_area] um2, free room in the rows [format %.0f $free_area] um2"

# ------------------------------------------------------------------------------
# Decap cells
# ------------------------------------------------------------------------------
# Each gap takes the same share of its length, so that decap follows the free
# room evenly; the widest cell first, the rest of the share in the narrower.
# What a short gap cannot take is carried on to the next one.
set masters {}
foreach name $::env(DECAP_CELLS) {
    set master [$db findMaster $name]
    lappend masters [list $master [microns [$master getWidth]]]
}
set masters [lsort -real -decreasing -index 1 $masters]
set target [expr {$::env(DECAP_SHARE) * $cell_area * 1.05}]
set share  [expr {min(1.0, $target / $free_area)}]
set window $::env(DECAP_WINDOW)

set count 0
set decap_area 0.0
set covered {}
proc add_decap {master row x} {
    set inst [odb::dbInst_create $::block $master decap_$::count]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation [dbu $x] [dbu [expr {$::cy1 + $row * $::row_h}]]
    $inst setPlacementStatus PLACED
    dict set ::covered "[expr {int(($x - $::cx1) / $::window)}] [expr {int($row * $::row_h / $::window)}]" 1
    set ::decap_area [expr {$::decap_area + [microns [$master getWidth]] * $::row_h}]
    incr ::count
}

set budget 0.0
set left {}
foreach gap $gaps {
    lassign $gap row x1 x2
    set x [expr {$cx1 + ceil(($x1 - $cx1) / $site_w - 1e-6) * $site_w}]
    set budget [expr {min($budget, 4 * [lindex $masters 0 1]) + ($x2 - $x) * $share}]
    foreach entry $masters {
        lassign $entry master width
        while {$budget >= $width - 1e-6 && $x + $width <= $x2 + 1e-6} {
            add_decap $master $row $x
            set x [expr {$x + $width}]
            set budget [expr {$budget - $width}]
        }
    }
    lappend left [list $row $x $x2]
}

# Windows that the share left empty take one cell of the narrowest kind in the
# first gap that has room for it.
lassign [lindex $masters end] narrow narrow_width
foreach gap $left {
    lassign $gap row x x2
    set wy [expr {int($row * $row_h / $window)}]
    while {$x + $narrow_width <= $x2 + 1e-6} {
        set wx [expr {int(($x - $cx1) / $window + 1e-6)}]
        set window_end [expr {$cx1 + ($wx + 1) * $window}]
        if {![dict exists $covered "$wx $wy"] && $x + $narrow_width <= $window_end + 1e-6} {
            add_decap $narrow $row $x
            set x [expr {$x + $narrow_width}]
        }
        set x [expr {$cx1 + ceil(($window_end - $cx1) / $site_w - 1e-6) * $site_w}]
    }
}
# A window whose rows are full takes one cell at its middle, held in place
# while its neighbours are legalized around it.
set forced {}
foreach segment [logic_rows] {
    lassign $segment x1 y1 x2 y2
    set row [row_of $y1]
    set wy [expr {int($row * $row_h / $window)}]
    for {set wx [expr {int(($x1 - $cx1) / $window + 1e-6)}]} {$cx1 + $wx * $window < $x2} {incr wx} {
        if {[dict exists $covered "$wx $wy"]} {
            continue
        }
        set middle [expr {max($x1, min($x2 - $narrow_width, $cx1 + ($wx + 0.5) * $window))}]
        set x [expr {$cx1 + floor(($middle - $cx1) / $site_w + 1e-6) * $site_w}]
        if {$x >= $x1 - 1e-6 && $x + $narrow_width <= $x2 + 1e-6 && $x < $cx1 + ($wx + 1) * $window} {
            add_decap $narrow $row $x
            lappend forced [$block findInst decap_[expr {$count - 1}]]
        }
    }
}
foreach inst $forced {
    $inst setPlacementStatus FIRM
}
if {[llength $forced]} {
    detailed_placement
}
foreach inst $forced {
    $inst setPlacementStatus PLACED
}
puts "fill: [llength $forced] decap cells placed by moving their neighbours"
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Coverage of the windows
# ------------------------------------------------------------------------------
set windows {}
foreach segment [logic_rows] {
    lassign $segment x1 y1 x2 y2
    set wy [expr {int(($y1 - $cy1) / $window)}]
    for {set wx [expr {int(($x1 - $cx1) / $window)}]} {$wx <= int(($x2 - $cx1 - 1e-6) / $window)} {incr wx} {
        dict set windows "$wx $wy" 1
    }
}
set empty {}
dict for {key value} $windows {
    if {![dict exists $covered $key]} {
        lappend empty $key
    }
}

set channel [open $report_dir/decap.rpt w]
puts $channel "standard cells   [format %.0f $cell_area] um2"
puts $channel "decap cells      $count, [format %.0f $decap_area] um2"
puts $channel "decap share      [format %.2f [expr {100.0 * $decap_area / $cell_area}]] % of the standard-cell area"
puts $channel "windows          [dict size $windows] of ${window} x ${window} um in the logic area"
puts $channel "without decap    [llength $empty]"
foreach key $empty {
    lassign $key wx wy
    puts $channel "  window at [format {%.0f %.0f} [expr {$cx1 + $wx * $window}] [expr {$cy1 + $wy * $window}]]"
}
close $channel
puts "fill: $count decap cells, [format %.2f [expr {100.0 * $decap_area / $cell_area}]]% of the standard-cell\
      area, [expr {[dict size $windows] - [llength $empty]}] of [dict size $windows] windows hold decap"
if {[llength $empty]} {
    puts "fill: [llength $empty] windows without decap, see $report_dir/decap.rpt"
}

save_stage 8_fill
