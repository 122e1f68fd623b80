# ==============================================================================
# decap_windows.tcl : decap in every window of the logic area after routing
# ==============================================================================

# Windows stand on a grid of DECAP_WINDOW from the core's lower-left corner. A
# row piece belongs to the windows that hold its lower edge, and a window
# counts where a row piece in it is as wide as the narrowest decap cell; a
# decap cell belongs to the window that holds its lower-left corner. The
# fill stage and the layout check judge the windows alike.
proc decap_window_state {} {
    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set core   [$block getCoreArea]
    set cx1    [microns [$core xMin]]
    set cy1    [microns [$core yMin]]
    set window $::env(DECAP_WINDOW)
    set least 1e9
    foreach name $::env(DECAP_CELLS) {
        set least [expr {min($least, [microns [[$db findMaster $name] getWidth]])}]
    }
    set windows {}
    foreach segment [logic_rows] {
        lassign $segment x1 y1 x2 y2
        set wy [expr {int(floor(($y1 - $cy1) / $window + 1e-9))}]
        for {set wx [expr {int(floor(($x1 - $cx1) / $window + 1e-9))}]} {$cx1 + $wx * $window < $x2 - 1e-9} {incr wx} {
            set left  [expr {max($x1, $cx1 + $wx * $window)}]
            set right [expr {min($x2, $cx1 + ($wx + 1) * $window)}]
            if {$right - $left >= $least - 1e-9} {
                dict set windows "$wx $wy" 1
            }
        }
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $::env(DECAP_CELLS) [[$inst getMaster] getName]] < 0} {
            continue
        }
        lassign [$inst getLocation] x y
        set key "[expr {int(floor(([microns $x] - $cx1) / $window + 1e-9))}]\
                 [expr {int(floor(([microns $y] - $cy1) / $window + 1e-9))}]"
        dict incr held $key
    }
    set empty {}
    foreach key [dict keys $windows] {
        if {![dict exists $held $key]} {
            lappend empty $key
        }
    }
    return [list [dict size $windows] $empty]
}

set ::decap_window_count 0

# Routing legalizes the placement again and can push a decap cell that the
# fill stage set beside a window's edge into the next window. Each window
# left without decap takes one cell of the narrowest kind in place of fill
# cells. The cell's Metal1 must keep clear of the routed wires, so a spot is
# kept only where the router's own checker finds no violation in the cell's
# box and its margin; the fill cells fill what is left. A window that holds
# decap is not touched, so a layout that meets the rule stays as it is.
# Returns the windows counted, the windows mended and those still empty.
proc mend_decap_windows {report} {
    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set core   [$block getCoreArea]
    set cx1    [microns [$core xMin]]
    set cy1    [microns [$core yMin]]
    set window $::env(DECAP_WINDOW)
    lassign [decap_window_state] count empty
    set channel [open $report w]
    puts $channel "windows          $count of $window x $window um in the logic area"
    puts $channel "without decap    [llength $empty] after routing"
    if {![llength $empty]} {
        close $channel
        return [list $count 0 0]
    }

    set narrow {}
    foreach name $::env(DECAP_CELLS) {
        set master [$db findMaster $name]
        if {$narrow eq "" || [$master getWidth] < [$narrow getWidth]} {
            set narrow $master
        }
    }
    set width [microns [$narrow getWidth]]
    foreach lib [$db getLibs] {
        if {[set site [$lib findSite $::env(SITE)]] ne "NULL"} {
            set site_w [microns [$site getWidth]]
        }
    }
    # The check's box reaches 2 um round the cell, past every Metal1 rule.
    set margin 2.0

    # Fill cells by row, as {x1 x2 inst} in microns.
    set fills {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] < 0} {
            continue
        }
        set box [$inst getBBox]
        dict lappend fills [$box yMin] [list [microns [$box xMin]] [microns [$box xMax]] $inst]
    }

    set mended 0
    set left {}
    foreach key [lsort -dictionary $empty] {
        lassign $key wx wy
        set wx1 [expr {$cx1 + $wx * $window}]
        set wx2 [expr {$wx1 + $window}]
        set wy1 [expr {$cy1 + $wy * $window}]
        set wy2 [expr {$wy1 + $window}]
        # Runs of abutting fill cells in the window's rows, widest first.
        set runs {}
        dict for {y cells} $fills {
            if {[microns $y] < $wy1 - 1e-9 || [microns $y] >= $wy2 - 1e-9} {
                continue
            }
            set run {}
            foreach cell [lsort -real -index 0 $cells] {
                lassign $cell x1 x2 inst
                if {[llength $run] && abs($x1 - [lindex $run 1]) < 1e-6} {
                    lset run 1 $x2
                    lset run 3 [concat [lindex $run 3] [list $inst]]
                    continue
                }
                if {[llength $run]} {
                    lappend runs $run
                }
                set run [list $x1 $x2 $y [list $inst]]
            }
            if {[llength $run]} {
                lappend runs $run
            }
        }
        set spots {}
        foreach run $runs {
            lassign $run x1 x2 y insts
            set x1 [expr {max($x1, $wx1)}]
            set x1 [expr {$cx1 + ceil(($x1 - $cx1) / $site_w - 1e-6) * $site_w}]
            for {set x $x1} {$x + $width <= [lindex $run 1] + 1e-6 && $x < $wx2 - 1e-6} {set x [expr {$x + $site_w}]} {
                lappend spots [list $x $y $insts]
            }
        }
        set done 0
        set tries 0
        foreach spot $spots {
            if {[incr tries] > $::env(DECAP_MEND_TRIES)} {
                break
            }
            lassign $spot x y insts
            set x2 [expr {$x + $width}]
            set covered {}
            foreach inst $insts {
                set box [$inst getBBox]
                if {[microns [$box xMax]] > $x + 1e-6 && [microns [$box xMin]] < $x2 - 1e-6} {
                    lappend covered $inst
                }
            }
            # The cell is checked over the fill cells, whose only shapes are
            # the supply rails that it shares.
            set name decap_window_[incr ::decap_window_count]
            set inst [odb::dbInst_create $block $narrow $name]
            $inst setOrient [[lindex $covered 0] getOrient]
            $inst setLocation [dbu $x] $y
            $inst setPlacementStatus PLACED
            global_connect
            set file [file rootname $report]_check.rpt
            file delete $file
            set h [$narrow getHeight]
            drt::check_drc -output_file $file -box [list [dbu [expr {$x - $margin}]] [expr {$y - [dbu $margin]}] \
                                                         [dbu [expr {$x2 + $margin}]] [expr {$y + $h + [dbu $margin]}]]
            set violations 0
            if {[file exists $file]} {
                set text [open $file]
                set violations [regexp -all -line {^violation type} [read $text]]
                close $text
            }
            if {$violations == 0} {
                foreach fill $covered {
                    odb::dbInst_destroy $fill
                }
                puts $channel [format "  window at %.0f %.0f: %s at %.2f %.2f in place of %d fill cells" \
                                   $wx1 [expr {$cy1 + $wy * $window}] $name $x [microns $y] [llength $covered]]
                incr mended
                set done 1
                break
            }
            odb::dbInst_destroy $inst
        }
        if {!$done} {
            lappend left $key
        }
    }
    foreach key $left {
        lassign $key wx wy
        puts $channel [format "  window at %.0f %.0f: no spot clean of the routing" \
                           [expr {$cx1 + $wx * $window}] [expr {$cy1 + $wy * $window}]]
    }
    puts $channel "mended           $mended"
    puts $channel "still without    [llength $left]"
    close $channel
    return [list $count $mended [llength $left]]
}
