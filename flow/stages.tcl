# ==============================================================================
# stages.tcl : loading, constraints and row room after placement
# ==============================================================================

source flow/common.tcl

# Hold binds at the fast corner and setup at the slow one, so the stages after
# placement load both.
proc open_corners {name} {
    read_db $::env(STAGE_DIR)/$name.odb
    define_corners slow fast
    foreach lib $::env(LIB_SLOW) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(LIB_FAST) {
        read_liberty -corner fast $lib
    }
    read_sdc $::env(FUNC_SDC)
    set_fitted_rc
}

# Wire values fitted to the extraction of a routed run: the LEF's own values
# gave about 0.6 times the extracted capacitance, and repairs on them left
# paths 2 ns short. The corners take capacitance up and down as extraction does.
proc set_fitted_rc {} {
    lassign $::env(WIRE_RC) resistance capacitance
    foreach corner {slow fast} scale [list $::env(RC_SCALE_SLOW) $::env(RC_SCALE_FAST)] {
        foreach {layer layer_r layer_c} $::env(LAYER_RC) {
            set_layer_rc -corner $corner -layer $layer -resistance $layer_r -capacitance [expr {$layer_c * $scale}]
        }
        set_wire_rc -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
}

# The constraints switch the forwarded clock's latency model on this flag, and
# a latency set by an earlier read stays on the clock unless it is taken off.
proc read_built_constraints {} {
    unset_clock_latency -source [get_clocks dsc_clk]
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
}

proc report_slack {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
        set hold  [expr {[sta::worst_slack_scene $scene min] * 1e9}]
        set tns   [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
        set ths   [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]
        puts [format "%s: %-4s setup %7.3f ns (total %9.3f), hold %7.3f ns (total %9.3f)" \
                  $stage $corner $setup $tns $hold $ths]
    }
}

# Rows outside the keep-out, as boxes in microns, leaving out pieces narrower
# than the width given.
proc logic_rows {{narrowest 0.0}} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set keepout [dbu $::env(KEEPOUT_SIZE)]
    set ko_x [expr {[$core xMax] - $keepout}]
    set ko_y [expr {[$core yMax] - $keepout}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set x1 [$box xMin]
        set x2 [$box xMax]
        if {[$box yMax] > $ko_y && $x2 > $ko_x} {
            set x2 [expr {max($x1, $ko_x)}]
        }
        if {$x2 - $x1 > [dbu $narrowest]} {
            lappend rows [list [microns $x1] [microns [$box yMin]] [microns $x2] [microns [$box yMax]]]
        }
    }
    return $rows
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_flop {inst} {
    return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

# Registers that drive a generated clock: dividers, which are no sinks of the
# tree.
proc clock_dividers {} {
    set block [ord::get_db_block]
    set dividers {}
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} {
            continue
        }
        foreach source [get_property $clock sources] {
            if {[catch {get_cells -of_objects $source} cell] || ![llength $cell]} {
                continue
            }
            set inst [$block findInst [get_full_name $cell]]
            while {$inst ne "NULL" && [set input [$inst findITerm A]] ne "NULL" \
                       && [set driver [driver_of [$input getNet]]] ne "NULL"} {
                set inst [$driver getInst]
                if {[is_flop $inst]} {
                    lappend dividers [string map {\\ ""} "[$inst getName]/CLK"]
                    break
                }
            }
        }
    }
    return $dividers
}

# Clock arrival at each register of a clock, late (max) or early (min),
# macros included unless left out.
proc clock_arrivals {clock edge dividers {macros 1}} {
    set found {}
    set half [expr {[get_property [get_clocks $clock] period] / 2}]
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string map {\\ ""} [get_full_name $pin]] in $dividers} {
            continue
        }
        if {!$macros && [get_property [get_cells -of_objects $pin] ref_name] in $::env(MACRO_CELLS)} {
            continue
        }
        set rise [get_property $pin arrival_${edge}_rise]
        if {$rise eq ""} {
            set rise [get_property $pin arrival_${edge}_fall]
        }
        # Registers on the inverted clock see its falling edge half a period on.
        if {$rise > $half} {
            set rise [expr {$rise - $half}]
        }
        dict set found [get_full_name $pin] $rise
    }
    return $found
}

# Latency and spread of each tree at its registers, late at the slow corner
# and early at the fast one; SRAM clock pins are reported apart.
proc report_clock_trees {stage file} {
    set dividers [clock_dividers]
    set channel [open $file w]
    puts $channel [format "%-12s %-6s %6s %8s %8s %8s %8s" clock corner pins least mean most spread]
    foreach clock {clk dsc_clk_div pix_clk spi_sclk} {
        foreach edge {max min} corner {slow fast} {
            set values [lsort -real [dict values [clock_arrivals $clock $edge $dividers 0]]]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set line [format "%-12s %-6s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner [llength $values] \
                          [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
            puts $channel $line
            puts "$stage: $line"
        }
    }
    close $channel
}
