# ==============================================================================
# checks.tcl : constraint, placement and supply checks of the placed chip
# ==============================================================================

source flow/common.tcl
open_stage 5_place

set block  [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set failures 0

proc fail {text} {
    incr ::failures
    puts "checks: FAIL $text"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops \
    > $report_dir/check_setup.rpt
# An output port that carries a generated clock is no data endpoint.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set channel [open $report_dir/check_setup.rpt]
set warning ""
set objects {}
foreach line [concat [split [read $channel] \n] Warning:] {
    if {[string match Warning:* $line]} {
        if {$warning ne "" && [llength $objects]} {
            fail "constraints: $warning ([llength $objects]): [lrange $objects 0 9]"
        }
        regsub {^Warning: There (is|are) [0-9]+ } $line {} warning
        set objects {}
    } elseif {[string trim $line] ni [concat {{}} $clock_sources]} {
        lappend objects [string trim $line]
    }
}
close $channel

# ------------------------------------------------------------------------------
# Placement and macros
# ------------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
}

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set keepout [dbu $::env(KEEPOUT_SIZE)]
set ko [odb::Rect]
$ko init [expr {[$core xMax] - $keepout}] [expr {[$core yMax] - $keepout}] [$core xMax] [$core yMax]
set macros {}
foreach inst [$block getInsts] {
    if {![string match BLOCK* [[$inst getMaster] getType]]} {
        continue
    }
    set name [$inst getName]
    set rect [[$inst getBBox] getBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {![$core contains $rect]} {
        fail "macro $name lies outside the core"
    }
    if {[$rect xMin] % $grid || [$rect yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$rect overlaps $ko]} {
        fail "macro $name overlaps the keep-out"
    }
    foreach other $macros {
        if {[$rect overlaps [lindex $other 1]]} {
            fail "macro $name overlaps [lindex $other 0]"
        }
    }
    lappend macros [list $name $rect]
}
puts "checks: [llength $macros] macros"

set in_keepout 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [[[$inst getBBox] getBox] overlaps $ko]} {
        incr in_keepout
    }
}
if {$in_keepout} {
    fail "$in_keepout cells in the keep-out"
}
set over_keepout 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set rect [$box getBox]
            if {[$rect xMin] < [$ko xMax] && [$rect xMax] > [$ko xMin] \
                    && [$rect yMin] < [$ko yMax] && [$rect yMax] > [$ko yMin]} {
                incr over_keepout
            }
        }
    }
}
if {$over_keepout} {
    fail "$over_keepout supply shapes over the keep-out"
}

# ------------------------------------------------------------------------------
# Supply pins and grid
# ------------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {$open_pins < 10} {
                puts "checks: unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
            incr open_pins
        }
    }
}
if {$open_pins} {
    fail "$open_pins supply pins unconnected"
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $report_dir/grid_$net.rpt} message]} {
        fail "power grid $net: $message"
    }
}

# ------------------------------------------------------------------------------
# TopMetal2 wide-line spacing
# ------------------------------------------------------------------------------
# Lines wider than 5 um keep 5 um to their neighbours where both run side by
# side for over 50 um (rule TM2.bR of the kit); pdngen does not know the rule.
set top_metal [[ord::get_db_tech] findLayer TopMetal2]
set shapes {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $top_metal} {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set wide [dbu 5.0]
set run  [dbu 50.0]
set close_pairs 0
set count [llength $shapes]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] ax1 ay1 ax2 ay2
    set a_wide [expr {min($ax2 - $ax1, $ay2 - $ay1) > $wide}]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $shapes $j] bx1 by1 bx2 by2
        if {!$a_wide && min($bx2 - $bx1, $by2 - $by1) <= $wide} {
            continue
        }
        set overlap_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
        set overlap_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
        if {$overlap_x > $run && $overlap_y < 0 && -$overlap_y < $wide} {
            incr close_pairs
        } elseif {$overlap_y > $run && $overlap_x < 0 && -$overlap_x < $wide} {
            incr close_pairs
        }
    }
}
puts "checks: [llength $shapes] TopMetal2 supply shapes, $close_pairs wide pairs closer than 5 um"
if {$close_pairs} {
    fail "$close_pairs TopMetal2 wide-line spacing faults"
}

if {$failures} {
    puts "checks: $failures failures"
    exit 1
}
puts "checks: passed"
