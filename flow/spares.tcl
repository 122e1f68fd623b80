# ==============================================================================
# spares.tcl : spare cell groups on a grid over the logic area
# ==============================================================================

source flow/stages.tcl
source flow/spare_map.tcl
open_stage 5_place

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Group count
# ------------------------------------------------------------------------------
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![string match sg13g2_tie* [$master getName]]} {
        incr logic_cells
    }
}
set roles  {flop nand nor inv buf gate}
set needed [expr {int(ceil($::env(SPARE_SHARE) * $logic_cells / [llength $roles]))}]
puts "spares: $logic_cells logic cells, $needed groups of [llength $roles] for [expr {$::env(SPARE_SHARE) * 100}]%"

# ------------------------------------------------------------------------------
# Free room in the rows
# ------------------------------------------------------------------------------
set cy1   [microns [$core yMin]]
set row_h [expr {[microns [[[lindex [$block getRows] 0] getBBox] yMax]] \
                 - [microns [[[lindex [$block getRows] 0] getBBox] yMin]]}]

proc row_of {y} {
    return [expr {int(round(($y - $::cy1) / $::row_h))}]
}

# Row segments outside the keep-out. A group is held in place while the
# cells under it are legalized around it, so only other groups count as taken.
foreach segment [logic_rows] {
    lassign $segment x1 y1 x2 y2
    dict lappend segments [row_of $y1] [list $x1 $x2]
}
set taken {}

proc is_free {x y width} {
    set row [row_of $y]
    set inside 0
    if {[dict exists $::segments $row]} {
        foreach segment [dict get $::segments $row] {
            lassign $segment x1 x2
            if {$x >= $x1 && $x + $width <= $x2} {
                set inside 1
            }
        }
    }
    if {!$inside} {
        return 0
    }
    if {[dict exists $::taken $row]} {
        foreach interval [dict get $::taken $row] {
            lassign $interval x1 x2
            if {$x + $width > $x1 && $x < $x2} {
                return 0
            }
        }
    }
    return 1
}

# Nearest place to a point where a whole group fits, searched on growing squares.
proc nearest_free {x y width} {
    for {set ring 0} {$ring <= 400} {incr ring 2} {
        foreach {dx dy} [list 0 -$ring 0 $ring -$ring 0 $ring 0] {
            for {set step -$ring} {$step <= $ring} {incr step 2} {
                set px [expr {$x + ($dx == 0 ? $step : $dx) - $width / 2}]
                set py [expr {$y + ($dy == 0 ? $step : $dy)}]
                set py [expr {$::cy1 + [row_of [expr {$py - $::row_h / 2}]] * $::row_h}]
                if {[is_free $px $py $width]} {
                    return [list $px $py]
                }
            }
        }
    }
    error "spares: no room for a group near $x $y"
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
array set master_of {}
foreach role $roles cell $::env(SPARE_CELLS) {
    set master_of($role) [$db findMaster $cell]
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
set site_w [microns [$tie_master getWidth]]
foreach lib [$db getLibs] {
    if {[set site [$lib findSite $::env(SITE)]] ne "NULL"} {
        set site_w [microns [$site getWidth]]
    }
}
set group_width [spare_group_width]

set clock_root [[[$block findInst u_core.u_clk_rst.u_mux_clk.u_cell] findITerm X] getNet]
set cx1 [microns [$core xMin]]

proc place_cell {inst x y} {
    set row [row_of $y]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    set x [expr {$::cx1 + round(($x - $::cx1) / $::site_w) * $::site_w}]
    $inst setLocation [dbu $x] [dbu [expr {$::cy1 + $row * $::row_h}]]
    $inst setPlacementStatus FIRM
    dict lappend ::taken $row [list $x [expr {$x + [microns [[$inst getMaster] getWidth]]}]]
}

# Two low ties a group: one holds the flop, NAND and NOR inputs, the other
# the inverter, buffer and clock gate, so that no tie drives more than eight
# pins. The flop stays free of dont_touch, because the tree builder must clock it.
# A level that keeps idle flops off the clock ties their clock low instead; a
# change then joins the flop to a leaf of the tree with room for a sink.
proc make_group {group x y} {
    set block [ord::get_db_block]
    set low_a [odb::dbNet_create $block spare_${group}_low_a]
    set low_b [odb::dbNet_create $block spare_${group}_low_b]
    foreach role {tie_a tie_b} net [list $low_a $low_b] {
        set tie [odb::dbInst_create $block $::tie_master spare_${group}_$role]
        [$tie findITerm L_LO] connect $net
        $tie setDoNotTouch 1
        place_cell $tie $x $y
        set x [expr {$x + [microns [$::tie_master getWidth]]}]
    }
    foreach role $::roles {
        set inst [odb::dbInst_create $block $::master_of($role) spare_${group}_$role]
        switch $role {
            flop {
                foreach pin {D SCD SCE RESET_B} {
                    [$inst findITerm $pin] connect $low_a
                }
                if {$::env(SPARE_FLOP_CLOCKED)} {
                    [$inst findITerm CLK] connect $::clock_root
                } else {
                    [$inst findITerm CLK] connect $low_a
                }
            }
            nand - nor {
                foreach pin {A B} {
                    [$inst findITerm $pin] connect $low_a
                }
            }
            inv - buf {
                [$inst findITerm A] connect $low_b
            }
            gate {
                foreach pin {GATE SCE CLK} {
                    [$inst findITerm $pin] connect $low_b
                }
            }
        }
        if {$role ne "flop"} {
            $inst setDoNotTouch 1
        }
        place_cell $inst $x $y
        set x [expr {$x + [microns [$::master_of($role) getWidth]]}]
    }
    $low_a setDoNotTouch 1
    $low_b setDoNotTouch 1
}

# Square grid, tightened until it holds the groups that are needed; each
# group takes the nearest room to its grid point.
set logic_area 0.0
foreach row [logic_rows] {
    lassign $row x1 y1 x2 y2
    set logic_area [expr {$logic_area + ($x2 - $x1) * ($y2 - $y1)}]
}
proc in_rows {x y} {
    set row [row_of [expr {$y - $::row_h / 2}]]
    if {[dict exists $::segments $row]} {
        foreach segment [dict get $::segments $row] {
            if {$x >= [lindex $segment 0] && $x <= [lindex $segment 1]} {
                return 1
            }
        }
    }
    return 0
}
set cx2 [microns [$core xMax]]
set cy2 [microns [$core yMax]]
set pitch [expr {min($::env(SPARE_REACH) * sqrt(2), sqrt($logic_area / $needed))}]
while {1} {
    set points {}
    for {set y [expr {$cy1 + $pitch / 2}]} {$y < $cy2} {set y [expr {$y + $pitch}]} {
        for {set x [expr {$cx1 + $pitch / 2}]} {$x < $cx2} {set x [expr {$x + $pitch}]} {
            if {[in_rows $x $y]} {
                lappend points [list $x $y]
            }
        }
    }
    if {[llength $points] >= $needed} {
        break
    }
    set pitch [expr {$pitch * 0.97}]
}
puts "spares: grid pitch [format %.1f $pitch] um, [llength $points] groups"

set group 0
foreach point $points {
    make_group $group {*}[nearest_free {*}$point $group_width]
    incr group
}

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------
# Beside macros the grid can leave corners of the logic area out of reach:
# each gets a group of its own, in the nearest room to its farthest point.
# Row pieces narrower than a group, as beside the east strips, are judged
# apart, since no group fits into them.
while {1} {
    lassign [write_spare_map $report_dir/spares.csv] groups count centres
    lassign [spare_reach $centres 10.0 $group_width 1] worst where
    puts "spares: $groups groups, farthest point [format %.1f $worst] um at [format {%.1f %.1f} {*}$where] by the placing measure"
    if {$worst <= $::env(SPARE_REACH) - 10.0} {
        break
    }
    make_group $group {*}[nearest_free {*}$where $group_width]
    incr group
}
global_connect
detailed_placement
dict for {group members} [spare_groups] {
    foreach member $members {
        [lindex $member 1] setPlacementStatus PLACED
    }
}
check_placement -verbose

lassign [write_spare_map $report_dir/spares.csv] groups count centres
lassign [spare_reach $centres 10.0 $group_width] worst where
lassign [spare_reach $centres 10.0] worst_all where_all
set share [expr {100.0 * $groups * [llength $roles] / $logic_cells}]
set channel [open $report_dir/spares.rpt w]
puts $channel "groups          $groups"
puts $channel "cells           [expr {$groups * [llength $roles]}], and [expr {2 * $groups}] ties"
puts $channel "logic cells     $logic_cells"
puts $channel "share           [format %.2f $share] %"
puts $channel "grid pitch      [format %.1f $pitch] um"
puts $channel "farthest point  [format %.1f $worst] um at [format {%.1f %.1f} {*}$where]"
puts $channel "narrow rows     [format %.1f $worst_all] um at [format {%.1f %.1f} {*}$where_all]"
close $channel
puts "spares: [format %.2f $share]% of the logic cells, farthest point [format %.1f $worst] um"

save_stage 6_spares
